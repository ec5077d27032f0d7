{
  "top": "grebe_lzw8",
  "files": [
    "rtl/common/lzw_pkg.sv",
    "rtl/common/lzw_clock_gate.sv",
    "rtl/common/lzw_sram.sv",
    "rtl/common/lzw_sync.sv",
    "rtl/lane/lzw_aligner.sv",
    "rtl/lane/lzw_bist.sv",
    "rtl/lane/lzw_bucket_compare.sv",
    "rtl/lane/lzw_engine.sv",
    "rtl/lane/lzw_insert_queue.sv",
    "rtl/lane/lzw_lane.sv",
    "rtl/lane/lzw_lookup.sv",
    "rtl/lane/lzw_packer.sv",
    "rtl/lane/lzw_resolve.sv",
    "rtl/lane/lzw_valid_array.sv",
    "rtl/top/grebe_bist_control.sv",
    "rtl/top/grebe_clamp.sv",
    "rtl/top/grebe_collector.sv",
    "rtl/top/grebe_distributor.sv",
    "rtl/top/grebe_lane_control.sv",
    "rtl/derivative/grebe_lzw8.sv",
    "rtl/top/grebe_ring.sv",
    "rtl/top/grebe_revision.sv",
    "rtl/top/grebe_ring_bridge.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "grebe_lzw_tb",
    "defines": {
      "GREBE_DUT": "grebe_lzw8",
      "GREBE_LANES": 8
    },
    "files": [
      "tb/grebe_tb_pkg.sv",
      "tb/grebe_tb_traffic_pkg.sv",
      "tb/grebe_tb_axis_check.sv",
      "tb/grebe_tb_ring_check.sv",
      "tb/grebe_lzw_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=repetitive",
      "+test=full",
      "+test=widths",
      "+test=review",
      "+test=short",
      "+test=latency",
      "+test=backpressure",
      "+test=resets +stalled_lane=7 +boundary_lane=6",
      "+test=isolation +isolated_lane=6",
      "+test=bist",
      "+test=ring"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lzw_ref.py",
  "macros": [
    "fakeram_256x64",
    "lzw_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/grebe_lzw.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "TIFF Revision 6.0, Section 13 (LZW Compression)"
    ]
  }
}
