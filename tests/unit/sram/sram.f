tb/mdet_fault_pkg.sv
rtl/lib/clock_gate.sv
rtl/lib/sram_256x128.sv
rtl/lib/sram_64x256.sv
rtl/lib/sram_256x64.sv
tests/models/ICGx1_ASAP7_75t_R.v
tests/models/fakeram_256x128.v
tests/models/fakeram7_64x256.v
tests/models/fakeram_256x64.v
tests/unit/sram/tb_sram_gate.sv
