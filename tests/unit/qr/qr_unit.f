tb/mdet_fault_pkg.sv
tests/models/ICGx1_ASAP7_75t_R.v
rtl/mdet_tables_pkg.sv
rtl/lib/clock_gate.sv
rtl/lane/rsqrt_unit.sv
rtl/lane/qr_unit.sv
tests/unit/qr/tb_qr_unit.sv
