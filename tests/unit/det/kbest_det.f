tb/mdet_fault_pkg.sv
tests/models/ICGx1_ASAP7_75t_R.v
rtl/lib/reset_seen.sv
rtl/mdet_tables_pkg.sv
rtl/lib/clock_gate.sv
rtl/lane/kbest_branch.sv
rtl/lane/kbest_select.sv
rtl/lane/kbest_det.sv
tests/unit/det/kbest_det_tb.sv
