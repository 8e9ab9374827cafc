{
  "generated_by": "designs/generate.py",
  "top": "ann_top",
  "files": [
    "rtl/ann_pkg.sv",
    "rtl/ann_apb_regs.sv",
    "rtl/ann_broadcast.sv",
    "rtl/ann_cand_merge.sv",
    "rtl/ann_cand_queue.sv",
    "rtl/ann_clock_gate.sv",
    "rtl/ann_clock_mux.sv",
    "rtl/ann_code_ram.sv",
    "rtl/ann_core_regs.sv",
    "rtl/ann_dot_tree.sv",
    "rtl/ann_exact_scorer.sv",
    "rtl/ann_ingress.sv",
    "rtl/ann_lane.sv",
    "rtl/ann_lane_list.sv",
    "rtl/ann_level_sync.sv",
    "rtl/ann_lock_sync.sv",
    "rtl/ann_lut_array.sv",
    "rtl/ann_lut_subspace.sv",
    "rtl/ann_pipe.sv",
    "rtl/ann_pll.sv",
    "rtl/ann_pll_ctrl.sv",
    "rtl/ann_port_out.sv",
    "rtl/ann_query_buffer.sv",
    "rtl/ann_query_store.sv",
    "rtl/ann_rank_select.sv",
    "rtl/ann_reset_ctrl.sv",
    "rtl/ann_reset_sync.sv",
    "rtl/ann_results.sv",
    "rtl/ann_return.sv",
    "rtl/ann_slice.sv",
    "rtl/ann_slice_load.sv",
    "rtl/ann_slice_merge.sv",
    "rtl/ann_slice_sequencer.sv",
    "rtl/ann_top.sv",
    "rtl/ann_top10.sv",
    "rtl/ann_wide_ram.sv"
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
      "tb/ann_pll_control_pkg.sv",
      "tb/ann_model_pkg.sv",
      "tb/ann_tb_pkg.sv",
      "tb/ann_tb.sv"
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
