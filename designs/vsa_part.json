{
  "top": "vsa_part",
  "files": [
    "rtl/vsa_sync.sv",
    "rtl/vsa_clkgate.sv",
    "rtl/vsa_sram_256x64.sv",
    "rtl/vsa_sram_512x64.sv",
    "rtl/vsa_fstore.sv",
    "rtl/vsa_geom.sv",
    "rtl/vsa_lawint.sv",
    "rtl/vsa_peak.sv",
    "rtl/vsa_pctl.sv",
    "rtl/vsa_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.5,
      "target_ns": 8.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "vsa_tb",
    "files": [
      "rtl/vsa_rst_sync.sv",
      "rtl/vsa_intake.sv",
      "rtl/vsa_encoder.sv",
      "rtl/vsa_ring.sv",
      "rtl/vsa_bcast.sv",
      "rtl/vsa_drain.sv",
      "rtl/vsa_ahb.sv",
      "rtl/vsa_top.sv",
      "tb/vsa_tb_pkg.sv",
      "tb/vsa_part_ports.sv",
      "tb/vsa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=resets",
      "+test=reset_sweep",
      "+test=close_scan",
      "+test=geometry",
      "+test=slices",
      "+test=edge_nodes",
      "+test=encoder",
      "+test=geom_write",
      "+test=parity",
      "+test=ahb_reset +part_ports"
    ],
    "instance": "dut.u_part0",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/vsa_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/vsa_part.func.sdc"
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
