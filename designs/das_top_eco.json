{
  "top": "das_top",
  "files": [
    "build/eco/src/rtl/common/das_pkg.sv",
    "build/eco/src/rtl/common/lib_sync2.sv",
    "build/eco/src/rtl/common/lib_reset_sync.sv",
    "build/eco/src/rtl/common/lib_clock_gate.sv",
    "build/eco/src/rtl/common/sram_1p_512x32.sv",
    "build/eco/src/rtl/common/sram_2p_512x16.sv",
    "build/eco/src/rtl/common/ring_node.sv",
    "build/eco/src/rtl/common/cfg_crossing.sv",
    "build/eco/src/rtl/das_band/band_tables_pkg.sv",
    "build/eco/src/rtl/das_band/band_in.sv",
    "build/eco/src/rtl/das_band/band_nco_mix.sv",
    "build/eco/src/rtl/das_band/band_cic.sv",
    "build/eco/src/rtl/das_band/band_comp_fir.sv",
    "build/eco/src/rtl/das_band/band_cordic.sv",
    "build/eco/src/rtl/das_band/band_phase.sv",
    "build/eco/src/rtl/das_band/band_realign.sv",
    "build/eco/src/rtl/das_band/band_out.sv",
    "build/eco/src/rtl/das_band/band_ring.sv",
    "build/eco/src/rtl/das_band/das_band.sv",
    "build/eco/src/rtl/das_top/top_weights.sv",
    "build/eco/src/rtl/das_top/top_front.sv",
    "build/eco/src/rtl/das_top/top_merge.sv",
    "build/eco/src/rtl/das_top/top_loop.sv",
    "build/eco/src/rtl/das_top/top_stream.sv",
    "build/eco/src/rtl/das_top/top_ring.sv",
    "build/eco/src/rtl/das_top/das_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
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
      "build/eco/src/tb/das_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=rst +cases=build/eco/src/tests/cases",
      "+test=ring_rst +cases=build/eco/src/tests/cases",
      "+test=bins2048 +cases=build/eco/src/tests/cases",
      "+test=refused +cases=build/eco/src/tests/cases",
      "+test=bins1000 +cases=build/eco/src/tests/cases",
      "+test=switches +cases=build/eco/src/tests/cases",
      "+test=drift +cases=build/eco/src/tests/cases",
      "+test=disabled +cases=build/eco/src/tests/cases",
      "+test=registers +cases=build/eco/src/tests/cases",
      "+test=live_only +cases=build/eco/src/tests/cases",
      "+test=live_rst +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/das_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "das_band"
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
