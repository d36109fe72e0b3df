tb/mdet_fault_pkg.sv
rtl/mdet_size_pkg.sv
rtl/lib/reset_seen.sv
rtl/lib/mbist_seen.sv
rtl/mdet_tables_pkg.sv
rtl/lib/clock_gate.sv
rtl/lib/sram_256x128.sv
rtl/lib/sram_64x256.sv
tests/models/ICGx1_ASAP7_75t_R.v
tests/models/fakeram_256x128.v
tests/models/fakeram7_64x256.v
rtl/part/mbist_march.sv
rtl/part/mbist_part.sv
rtl/part/chest_stage.sv
rtl/part/chan_mem.sv
rtl/part/llr_merge.sv
rtl/part/mdet_part.sv
-y rtl/lane
+libext+.sv
tests/unit/part/tb_mdet_part.sv
