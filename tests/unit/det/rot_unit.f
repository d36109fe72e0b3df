rtl/lane/rot_unit.sv
tests/unit/det/rot_unit_tb.sv
