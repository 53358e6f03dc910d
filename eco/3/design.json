{
  "top": "feldspar_fti",
  "files": [
    "build/g1500/eco3/rtl/fti_pkg.sv",
    "build/g1500/eco3/rtl/feldspar_fti.sv",
    "build/g1500/eco3/rtl/fti_clock_gate.sv",
    "build/g1500/eco3/rtl/fti_coef_core.sv",
    "build/g1500/eco3/rtl/fti_coef_ring.sv",
    "build/g1500/eco3/rtl/fti_coef_store.sv",
    "build/g1500/eco3/rtl/fti_desc_queue.sv",
    "build/g1500/eco3/rtl/fti_interp.sv",
    "build/g1500/eco3/rtl/fti_interp_lane.sv",
    "build/g1500/eco3/rtl/fti_output_stage.sv",
    "build/g1500/eco3/rtl/fti_readout_seq.sv",
    "build/g1500/eco3/rtl/fti_record_store.sv",
    "build/g1500/eco3/rtl/fti_record_writer.sv",
    "build/g1500/eco3/rtl/fti_regfile.sv",
    "build/g1500/eco3/rtl/fti_reset_sync.sv",
    "build/g1500/eco3/rtl/fti_ring_node.sv",
    "build/g1500/eco3/rtl/fti_snapshot_core.sv",
    "build/g1500/eco3/rtl/fti_snapshot_ring.sv",
    "build/g1500/eco3/rtl/fti_sram_256x128.sv",
    "build/g1500/eco3/rtl/fti_sram_256x32.sv",
    "build/g1500/eco3/rtl/fti_sync.sv",
    "build/g1500/eco3/rtl/fti_unroller.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.666,
      "target_ns": 0.666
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
    "top": "feldspar_fti_tb",
    "files": [
      "build/g1500/eco3/bench/model/fti_model_pkg.sv",
      "build/g1500/eco3/bench/tb/fti_tb_pkg.sv",
      "build/g1500/eco3/bench/tb/feldspar_fti_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=directed",
      "+test=backtoback",
      "+test=workload",
      "+test=ring",
      "+test=invalid",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=reset_xfer",
      "+test=testmode",
      "+test=saturation,error_limit",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/g1500/eco3/bench/model/fti_model_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_segment_cycles",
    "claimed": 512
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
