{
  "top": "glc",
  "files": [
    "rtl/glc_sync.sv",
    "rtl/glc_reset_sync.sv",
    "rtl/glc_clock_gate.sv",
    "rtl/glc_sram_256x128.sv",
    "rtl/glc_sram_256x64.sv",
    "rtl/glc_sram_64x28.sv",
    "rtl/glc_vertex_lane.sv",
    "rtl/glc_decoder.sv",
    "rtl/glc_encoded_store.sv",
    "rtl/glc_lookup.sv",
    "rtl/glc_vertex_store.sv",
    "rtl/glc_assembly.sv",
    "rtl/glc_ring_node.sv",
    "rtl/glc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "glc_tb",
    "files": [
      "tb/glc_tb_pkg.sv",
      "tb/glc_l1_model.sv",
      "tb/glc_ring_master.sv",
      "tb/glc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/fp_cases.hex",
      "tests/cases/blocks_data.hex",
      "tests/cases/blocks_triangles.hex"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=collide",
      "+test=decode_edge",
      "+test=flush",
      "+test=core_reset +seed=12",
      "+test=ring_reset",
      "+test=ring",
      "+test=fp",
      "+test=edges"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/glc_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/glc.sdc"]},
  "goal": {"figure": "bench_hit_triangles_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
