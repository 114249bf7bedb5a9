{
  "top": "das_top_4k",
  "files": [
    "rtl/common/das_pkg.sv",
    "rtl/common/lib_sync2.sv",
    "rtl/common/lib_reset_sync.sv",
    "rtl/common/lib_clock_gate.sv",
    "rtl/common/sram_1p_1024x32.sv",
    "rtl/common/sram_2p_1024x16.sv",
    "rtl/common/ring_node.sv",
    "rtl/common/cfg_crossing.sv",
    "rtl/das_band/band_tables_pkg.sv",
    "rtl/das_band/band_in.sv",
    "rtl/das_band/band_nco_mix.sv",
    "rtl/das_band/band_cic.sv",
    "rtl/das_band/band_comp_fir.sv",
    "rtl/das_band/band_cordic.sv",
    "rtl/das_band/band_phase.sv",
    "rtl/das_band/band_realign.sv",
    "rtl/das_band/band_out.sv",
    "rtl/das_band/band_ring.sv",
    "rtl/das_band/das_band_4k.sv",
    "rtl/das_top/top_weights.sv",
    "rtl/das_top/top_front.sv",
    "rtl/das_top/top_merge.sv",
    "rtl/das_top/top_loop.sv",
    "rtl/das_top/top_stream.sv",
    "rtl/das_top/top_ring.sv",
    "rtl/das_top/das_top_4k.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "das_top_tb",
    "files": [
      "tb/das_top_tb.sv"
    ],
    "inc": [],
    "defines": [
      "DAS_4K"
    ],
    "data": [
      "tests/cases_4k"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=rst",
      "+test=ring_rst",
      "+test=refused",
      "+test=commit_paths",
      "+test=bins4096",
      "+test=switches",
      "+test=drift",
      "+test=disabled",
      "+test=registers",
      "+test=live_only",
      "+test=live_rst"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/das_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_1024x16_c2_bm_bist",
    "das_band_4k"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/das_top.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
