tb/mdet_fault_pkg.sv
rtl/lib/reset_seen.sv
rtl/lib/mbist_seen.sv
rtl/lib/clock_gate.sv
rtl/lib/sram_256x64.sv
tests/models/ICGx1_ASAP7_75t_R.v
tests/models/fakeram_256x64.v
rtl/top/llr_collect.sv
rtl/top/delay_buffer.sv
rtl/top/llr_egress.sv
tests/unit/top/tb_llr_release.sv
