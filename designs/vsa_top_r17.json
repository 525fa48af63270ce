{
  "top": "vsa_top",
  "files": [
    "build/vsa_top_r17/src/rtl/vsa_sync.sv",
    "build/vsa_top_r17/src/rtl/vsa_clkgate.sv",
    "build/vsa_top_r17/src/rtl/vsa_sram_256x64.sv",
    "build/vsa_top_r17/src/rtl/vsa_sram_512x64.sv",
    "build/vsa_top_r17/src/rtl/vsa_fstore.sv",
    "build/vsa_top_r17/src/rtl/vsa_geom.sv",
    "build/vsa_top_r17/src/rtl/vsa_lawint.sv",
    "build/vsa_top_r17/src/rtl/vsa_peak.sv",
    "build/vsa_top_r17/src/rtl/vsa_pctl.sv",
    "build/vsa_top_r17/src/rtl/vsa_part.sv",
    "build/vsa_top_r17/src/rtl/vsa_rst_sync.sv",
    "build/vsa_top_r17/src/rtl/vsa_intake.sv",
    "build/vsa_top_r17/src/rtl/vsa_encoder.sv",
    "build/vsa_top_r17/src/rtl/vsa_ring.sv",
    "build/vsa_top_r17/src/rtl/vsa_bcast.sv",
    "build/vsa_top_r17/src/rtl/vsa_drain.sv",
    "build/vsa_top_r17/src/rtl/vsa_ahb.sv",
    "build/vsa_top_r17/src/rtl/vsa_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.5,
      "target_ns": 8.5
    },
    {
      "port": "fl_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vsa_tb",
    "files": [
      "build/vsa_top_r17/src/tb/vsa_tb_pkg.sv",
      "build/vsa_top_r17/src/tb/vsa_part_ports.sv",
      "build/vsa_top_r17/src/tb/vsa_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/vsa_top_r17/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/vsa_top_r17/src/tests/cases",
      "+test=stalls +cases=build/vsa_top_r17/src/tests/cases",
      "+test=resets +cases=build/vsa_top_r17/src/tests/cases",
      "+test=reset_sweep +cases=build/vsa_top_r17/src/tests/cases",
      "+test=close_scan +cases=build/vsa_top_r17/src/tests/cases",
      "+test=geometry +cases=build/vsa_top_r17/src/tests/cases",
      "+test=slices +cases=build/vsa_top_r17/src/tests/cases",
      "+test=edge_nodes +cases=build/vsa_top_r17/src/tests/cases",
      "+test=encoder +cases=build/vsa_top_r17/src/tests/cases",
      "+test=geom_write +cases=build/vsa_top_r17/src/tests/cases",
      "+test=parity +cases=build/vsa_top_r17/src/tests/cases",
      "+test=ahb_reset +part_ports +cases=build/vsa_top_r17/src/tests/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/vsa_top_r17/src/model/vsa_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "vsa_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/vsa_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_frame",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
