{
  "top": "vhm_top",
  "files": [
    "build/rev2/rtl/vhm_pkg.sv",
    "build/rev2/rtl/vhm_sync.sv",
    "build/rev2/rtl/vhm_cdc_bundle.sv",
    "build/rev2/rtl/vhm_clock_gate.sv",
    "build/rev2/rtl/vhm_ring_node.sv",
    "build/rev2/rtl/vhm_sram_2p_32x46.sv",
    "build/rev2/rtl/vhm_sram_2p_128x64.sv",
    "build/rev2/rtl/vhm_sram_1p_64x28.sv",
    "build/rev2/rtl/vhm_bank_input.sv",
    "build/rev2/rtl/vhm_bank_markers.sv",
    "build/rev2/rtl/vhm_bank_startup.sv",
    "build/rev2/rtl/vhm_bank_probe.sv",
    "build/rev2/rtl/vhm_bank_sequencer.sv",
    "build/rev2/rtl/vhm_bank_lru.sv",
    "build/rev2/rtl/vhm_bank_evict.sv",
    "build/rev2/rtl/vhm_bank_ring.sv",
    "build/rev2/rtl/vhm_bank.sv",
    "build/rev2/rtl/vhm_sram_1p_256x64.sv",
    "build/rev2/rtl/vhm_ray_skid.sv",
    "build/rev2/rtl/vhm_ray_buffer.sv",
    "build/rev2/rtl/vhm_ray_diff.sv",
    "build/rev2/rtl/vhm_ray_square.sv",
    "build/rev2/rtl/vhm_ray_range.sv",
    "build/rev2/rtl/vhm_ray_rsqrt.sv",
    "build/rev2/rtl/vhm_ray_step.sv",
    "build/rev2/rtl/vhm_ray_lane.sv",
    "build/rev2/rtl/vhm_ray_ring.sv",
    "build/rev2/rtl/vhm_ray.sv",
    "build/rev2/rtl/vhm_cdc_command.sv",
    "build/rev2/rtl/vhm_xbar_queue.sv",
    "build/rev2/rtl/vhm_xbar.sv",
    "build/rev2/rtl/vhm_merge_slice.sv",
    "build/rev2/rtl/vhm_merge_buffer.sv",
    "build/rev2/rtl/vhm_merge.sv",
    "build/rev2/rtl/vhm_top_ring.sv",
    "build/rev2/rtl/vhm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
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
    "top": "vhm_tb",
    "files": [
      "tb/vhm_tb_model.sv",
      "tb/vhm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +revision=2",
      "+test=resets +seed=1 +revision=2",
      "+test=resets +seed=2 +revision=2",
      "+test=crossings +revision=2",
      "+test=pool +revision=2",
      "+test=idle +revision=2",
      "+test=age +revision=2",
      "+test=flush +revision=2",
      "+test=stall +revision=2",
      "+test=lanes +revision=2",
      "+test=ring +revision=2",
      "+test=rev2 +revision=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/vhm_ref/map.py",
  "macros": [
    "vhm_ray",
    "vhm_bank",
    "fakeram_256x64",
    "fakeregfile_32x46",
    "fakeregfile_128x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vhm_top/config.mk",
    "sdc": [
      "constraints/vhm_top.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
