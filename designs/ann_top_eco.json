{
  "generated_by": "designs/generate.py",
  "top": "ann_top",
  "files": [
    "build/ann_top_eco/src/rtl/ann_pkg.sv",
    "build/ann_top_eco/src/rtl/ann_apb_regs.sv",
    "build/ann_top_eco/src/rtl/ann_broadcast.sv",
    "build/ann_top_eco/src/rtl/ann_cand_merge.sv",
    "build/ann_top_eco/src/rtl/ann_cand_queue.sv",
    "build/ann_top_eco/src/rtl/ann_clock_gate.sv",
    "build/ann_top_eco/src/rtl/ann_clock_mux.sv",
    "build/ann_top_eco/src/rtl/ann_code_ram.sv",
    "build/ann_top_eco/src/rtl/ann_core_regs.sv",
    "build/ann_top_eco/src/rtl/ann_dot_tree.sv",
    "build/ann_top_eco/src/rtl/ann_exact_scorer.sv",
    "build/ann_top_eco/src/rtl/ann_ingress.sv",
    "build/ann_top_eco/src/rtl/ann_lane.sv",
    "build/ann_top_eco/src/rtl/ann_lane_list.sv",
    "build/ann_top_eco/src/rtl/ann_level_sync.sv",
    "build/ann_top_eco/src/rtl/ann_lock_sync.sv",
    "build/ann_top_eco/src/rtl/ann_lut_array.sv",
    "build/ann_top_eco/src/rtl/ann_lut_subspace.sv",
    "build/ann_top_eco/src/rtl/ann_pipe.sv",
    "build/ann_top_eco/src/rtl/ann_pll.sv",
    "build/ann_top_eco/src/rtl/ann_pll_ctrl.sv",
    "build/ann_top_eco/src/rtl/ann_port_out.sv",
    "build/ann_top_eco/src/rtl/ann_query_buffer.sv",
    "build/ann_top_eco/src/rtl/ann_query_store.sv",
    "build/ann_top_eco/src/rtl/ann_rank_select.sv",
    "build/ann_top_eco/src/rtl/ann_reset_ctrl.sv",
    "build/ann_top_eco/src/rtl/ann_reset_sync.sv",
    "build/ann_top_eco/src/rtl/ann_results.sv",
    "build/ann_top_eco/src/rtl/ann_return.sv",
    "build/ann_top_eco/src/rtl/ann_slice.sv",
    "build/ann_top_eco/src/rtl/ann_slice_load.sv",
    "build/ann_top_eco/src/rtl/ann_slice_merge.sv",
    "build/ann_top_eco/src/rtl/ann_slice_sequencer.sv",
    "build/ann_top_eco/src/rtl/ann_top.sv",
    "build/ann_top_eco/src/rtl/ann_top10.sv",
    "build/ann_top_eco/src/rtl/ann_wide_ram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "scan_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "ref_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ann_tb",
    "files": [
      "build/ann_top_eco/src/tb/ann_pll_control_pkg.sv",
      "build/ann_top_eco/src/tb/ann_model_pkg.sv",
      "build/ann_top_eco/src/tb/ann_tb_pkg.sv",
      "build/ann_top_eco/src/tb/ann_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=burst",
      "+test=holds +seed=2",
      "+test=partitions +seed=3",
      "+test=loads +seed=4",
      "+test=core_resets +seed=5",
      "+test=crossing_resets +seed=6",
      "+test=pll +seed=7",
      "+test=apb +seed=8",
      "+test=random +seed=9",
      "+test=random +seed=10",
      "+test=wrap +seed=11"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/ann_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "ann_pll",
    "ann_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ann_top/config.tcl",
    "sdc": [
      "constraints/ann_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_query_interval_cycles",
    "claimed": 256
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
