{
  "top": "yucca_bf",
  "files": [
    "rtl/bf_sync.v",
    "rtl/bf_reset_sync.v",
    "rtl/bf_clock_gate.v",
    "rtl/bf_rev_tie.v",
    "rtl/bf_sram_256x64.v",
    "rtl/bf_sram_64x28.v",
    "rtl/bf_hann_rom.v",
    "rtl/bf_delay_gen.v",
    "rtl/bf_ctrl_regs.v",
    "rtl/bf_ctrl_core.v",
    "rtl/bf_beat_in.v",
    "rtl/bf_carry_file.v",
    "rtl/bf_row_pass.v",
    "rtl/bf_transpose.v",
    "rtl/bf_col_pass.v",
    "rtl/bf_line_out.v",
    "rtl/yucca_bf.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_ctrl",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ctrl_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "yucca_bf_tb",
    "files": [
      "model/bf_model.sv",
      "tb/yucca_bf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=core_reset,table_reset,reset_answer",
      "+test=ctrl_reset,table_access,ctrl_phase",
      "+test=zones,straddle",
      "+test=steering,steer_start",
      "+test=early_end,tx_count",
      "+test=pair_latency,carry",
      "+test=overlap,holdoff",
      "+test=coarse_steps",
      "+test=partial_block,tx_count_lag",
      "+test=orphan_beats,tx_count_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bf_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/yucca_bf.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Apodization Scheme for Hardware-Efficient Beamformer"
    ]
  }
}