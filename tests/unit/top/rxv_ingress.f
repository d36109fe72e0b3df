tb/mdet_fault_pkg.sv
tests/models/ICGx1_ASAP7_75t_R.v
rtl/lib/reset_seen.sv
rtl/lib/clock_gate.sv
rtl/lib/reset_sync.sv
rtl/top/rxv_ingress.sv
rtl/top/rxv_bcast.sv
tests/unit/top/tb_rxv_ingress.sv
