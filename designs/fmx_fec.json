{
  "top": "fmx_fec",
  "files": [
    "rtl/fmx_clk_gate.sv",
    "rtl/fmx_ram_256x32.sv",
    "rtl/fmx_gf_mul.sv",
    "rtl/fmx_gf_cmul.sv",
    "rtl/fmx_gf_inv.sv",
    "rtl/fmx_rs_syndrome.sv",
    "rtl/fmx_rs_solver.sv",
    "rtl/fmx_rs_chien.sv",
    "rtl/fmx_rs_forney.sv",
    "rtl/fmx_rs_correct.sv",
    "rtl/fmx_rsenc.sv",
    "rtl/fmx_rsdec.sv",
    "rtl/fmx_fec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fmx_fec_tb",
    "files": [
      "tb/fmx_fec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=encoder",
      "+test=gaps",
      "+test=reset",
      "+test=framing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fmxmodel/rs.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/fmx_fec/config.mk",
    "sdc": [
      "constraints/fmx_fec_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
