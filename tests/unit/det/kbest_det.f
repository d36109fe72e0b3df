rtl/mdet_tables_pkg.sv
rtl/lane/kbest_branch.sv
rtl/lane/kbest_select.sv
rtl/lane/kbest_det.sv
tests/unit/det/kbest_det_tb.sv
