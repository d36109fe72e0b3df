tb/mdet_fault_pkg.sv
tests/models/ICGx1_ASAP7_75t_R.v
tests/models/fakeram7_64x256.v
rtl/lib/reset_seen.sv
rtl/mdet_tables_pkg.sv
rtl/lib/clock_gate.sv
rtl/lib/sram_64x256.sv
rtl/part/mbist_march.sv
rtl/lane/rsqrt_unit.sv
rtl/lane/qr_unit.sv
rtl/lane/rot_unit.sv
rtl/lane/kbest_branch.sv
rtl/lane/kbest_select.sv
rtl/lane/kbest_det.sv
rtl/lane/llr_unit.sv
rtl/lane/lms_unit.sv
rtl/lane/lane_sequence.sv
rtl/lane/lane_sched.sv
rtl/lane/rxv_buffer.sv
rtl/lane/mdet_lane.sv
tests/unit/lane/tb_mdet_lane.sv
