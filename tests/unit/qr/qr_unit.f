rtl/mdet_tables_pkg.sv
rtl/lane/rsqrt_unit.sv
rtl/lane/qr_unit.sv
tests/unit/qr/tb_qr_unit.sv
