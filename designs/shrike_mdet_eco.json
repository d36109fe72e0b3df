{
  "top": "shrike_mdet",
  "files": [
    "build/shrike_mdet_eco/src/rtl/mdet_tables_pkg.sv",
    "build/shrike_mdet_eco/src/rtl/lib/clock_gate.sv",
    "build/shrike_mdet_eco/src/rtl/lib/reset_seen.sv",
    "build/shrike_mdet_eco/src/rtl/lib/clock_mux.sv",
    "build/shrike_mdet_eco/src/rtl/lib/reset_sync.sv",
    "build/shrike_mdet_eco/src/rtl/lib/sync_2ff.sv",
    "build/shrike_mdet_eco/src/rtl/lib/sram_256x128.sv",
    "build/shrike_mdet_eco/src/rtl/lib/sram_64x256.sv",
    "build/shrike_mdet_eco/src/rtl/lib/sram_256x64.sv",
    "build/shrike_mdet_eco/src/rtl/lane/rsqrt_unit.sv",
    "build/shrike_mdet_eco/src/rtl/lane/qr_unit.sv",
    "build/shrike_mdet_eco/src/rtl/lane/rot_unit.sv",
    "build/shrike_mdet_eco/src/rtl/lane/kbest_branch.sv",
    "build/shrike_mdet_eco/src/rtl/lane/kbest_select.sv",
    "build/shrike_mdet_eco/src/rtl/lane/kbest_det.sv",
    "build/shrike_mdet_eco/src/rtl/lane/llr_unit.sv",
    "build/shrike_mdet_eco/src/rtl/lane/lms_unit.sv",
    "build/shrike_mdet_eco/src/rtl/lane/rxv_buffer.sv",
    "build/shrike_mdet_eco/src/rtl/lane/lane_sequence.sv",
    "build/shrike_mdet_eco/src/rtl/lane/lane_sched.sv",
    "build/shrike_mdet_eco/src/rtl/lane/mdet_lane.sv",
    "build/shrike_mdet_eco/src/rtl/part/mbist_march.sv",
    "build/shrike_mdet_eco/src/rtl/part/mbist_part.sv",
    "build/shrike_mdet_eco/src/rtl/part/chan_mem.sv",
    "build/shrike_mdet_eco/src/rtl/part/chest_stage.sv",
    "build/shrike_mdet_eco/src/rtl/part/llr_merge.sv",
    "build/shrike_mdet_eco/src/rtl/part/mdet_part.sv",
    "build/shrike_mdet_eco/src/rtl/top/rxv_ingress.sv",
    "build/shrike_mdet_eco/src/rtl/top/chest_ingress.sv",
    "build/shrike_mdet_eco/src/rtl/top/rxv_bcast.sv",
    "build/shrike_mdet_eco/src/rtl/top/llr_collect.sv",
    "build/shrike_mdet_eco/src/rtl/top/delay_buffer.sv",
    "build/shrike_mdet_eco/src/rtl/top/llr_egress.sv",
    "build/shrike_mdet_eco/src/rtl/top/cfg_ring.sv",
    "build/shrike_mdet_eco/src/rtl/top/mbist_top.sv",
    "build/shrike_mdet_eco/src/rtl/top/shrike_mdet.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "scan_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "shrike_mdet_tb",
    "files": [
      "build/shrike_mdet_eco/src/tb/mdet_fault_pkg.sv",
      "build/shrike_mdet_eco/src/tests/models/ICGx1_ASAP7_75t_R.v",
      "build/shrike_mdet_eco/src/tests/models/fakeram_256x128.v",
      "build/shrike_mdet_eco/src/tests/models/fakeram7_64x256.v",
      "build/shrike_mdet_eco/src/tests/models/fakeram_256x64.v",
      "build/shrike_mdet_eco/src/tb/shrike_mdet_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/shrike_mdet_eco/src/tests/cases"
    ],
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
  "model": "build/shrike_mdet_eco/src/model/mdet_model.py",
  "macros": [
    "mdet_part",
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/shrike_mdet.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
