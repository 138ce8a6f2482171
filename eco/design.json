{
  "top": "vtu",
  "files": [
    "build/eco/rtl/vtu_pkg.sv",
    "build/eco/rtl/vtu_sync.sv",
    "build/eco/rtl/vtu_reset_sync.sv",
    "build/eco/rtl/vtu_clock_gate.sv",
    "build/eco/rtl/vtu_sram_256x32.sv",
    "build/eco/rtl/vtu_ring_node.sv",
    "build/eco/rtl/vtu_config.sv",
    "build/eco/rtl/vtu_table_port.sv",
    "build/eco/rtl/vtu_key_builder.sv",
    "build/eco/rtl/vtu_root.sv",
    "build/eco/rtl/vtu_trie_level.sv",
    "build/eco/rtl/vtu_port_table.sv",
    "build/eco/rtl/vtu_merge.sv",
    "build/eco/rtl/vtu_action_table.sv",
    "build/eco/rtl/vtu_rewrite.sv",
    "build/eco/rtl/vtu_header_pipe.sv",
    "build/eco/rtl/vtu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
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
    "top": "vtu_tb",
    "files": [
      "build/eco/tb/vtu_model.sv",
      "build/eco/tb/vtu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2 +ring_phase_ns=27.7",
      "+test=collisions,neighbours +ring_phase_ns=7.2",
      "+test=core_reset +ring_phase_ns=12.5",
      "+test=ring_reset +ring_phase_ns=40.1",
      "+test=readback +ring_phase_ns=31.3",
      "+test=trie +ring_phase_ns=17.0",
      "+test=stalls +ring_phase_ns=22.2",
      "+test=edits,reset_cancel",
      "+test=ranking +ring_phase_ns=9.4",
      "+test=write_burst +ring_ns=49.5"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/vtu_model.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/vtu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_classifications_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Chang and Lim, Efficient IP routing table lookup scheme, Section 3.2"
    ]
  }
}