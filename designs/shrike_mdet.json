{
  "top": "shrike_mdet",
  "files": [
    "rtl/mdet_size_pkg.sv",
    "rtl/mdet_tables_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/reset_seen.sv",
    "rtl/lib/mbist_seen.sv",
    "rtl/lib/clock_mux.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sync_2ff.sv",
    "rtl/lib/sram_256x128.sv",
    "rtl/lib/sram_64x256.sv",
    "rtl/lib/sram_256x64.sv",
    "rtl/lane/rsqrt_unit.sv",
    "rtl/lane/qr_unit.sv",
    "rtl/lane/rot_unit.sv",
    "rtl/lane/kbest_branch.sv",
    "rtl/lane/kbest_select.sv",
    "rtl/lane/kbest_det.sv",
    "rtl/lane/llr_unit.sv",
    "rtl/lane/lms_unit.sv",
    "rtl/lane/rxv_buffer.sv",
    "rtl/lane/lane_sequence.sv",
    "rtl/lane/lane_sched.sv",
    "rtl/lane/mdet_lane.sv",
    "rtl/part/mbist_march.sv",
    "rtl/part/mbist_part.sv",
    "rtl/part/chan_mem.sv",
    "rtl/part/chest_stage.sv",
    "rtl/part/llr_merge.sv",
    "rtl/part/mdet_part.sv",
    "rtl/top/rxv_ingress.sv",
    "rtl/top/chest_ingress.sv",
    "rtl/top/rxv_bcast.sv",
    "rtl/top/llr_collect.sv",
    "rtl/top/delay_buffer.sv",
    "rtl/top/llr_egress.sv",
    "rtl/top/cfg_ring.sv",
    "rtl/top/mbist_top.sv",
    "rtl/top/shrike_mdet.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk",      "period_ns": 0.709, "target_ns": 0.709},
    {"port": "ring_clk", "period_ns": 10,    "target_ns": 10},
    {"port": "scan_clk", "period_ns": 10,    "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "shrike_mdet_tb",
    "files": [
      "tb/mdet_fault_pkg.sv",
      "tests/models/ICGx1_ASAP7_75t_R.v",
      "tests/models/fakeram_256x128.v",
      "tests/models/fakeram7_64x256.v",
      "tests/models/fakeram_256x64.v",
      "tb/shrike_mdet_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=rst_core",
      "+test=rst_ring",
      "+test=ring_update",
      "+test=protocol",
      "+test=unloaded",
      "+test=est_race",
      "+test=small_symbols",
      "+test=odd_symbols",
      "+test=mbist",
      "+test=odd_symbols +scan_clock_ns=10"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mdet_model.py",
  "macros": ["mdet_part", "fakeram_256x128", "fakeram7_64x256", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/shrike_mdet.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
