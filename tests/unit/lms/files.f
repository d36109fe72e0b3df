rtl/lib/reset_seen.sv
rtl/lib/clock_gate.sv
tb/mdet_fault_pkg.sv
tests/models/ICGx1_ASAP7_75t_R.v
rtl/lane/lms_unit.sv
tests/unit/lms/tb_lms_unit.sv
