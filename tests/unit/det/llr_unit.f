rtl/lib/reset_seen.sv
rtl/lane/llr_unit.sv
tests/unit/det/llr_unit_tb.sv
