{
  "top": "hdm_top",
  "files": [
    "rtl/hdm_pkg.sv",
    "rtl/hdm_perm_hin.sv",
    "rtl/hdm_perm_hout.sv",
    "rtl/hdm_perm_pass.sv",
    "rtl/hdm_bank_map.sv",
    "rtl/hdm_bank_issue.sv",
    "rtl/hdm_bank_steer.sv",
    "rtl/hdm_bank_gather.sv",
    "rtl/hdm_sram_bank.sv",
    "rtl/hdm_accum_pair.sv",
    "rtl/hdm_accum_sat.sv",
    "rtl/hdm_butterfly_lane.sv",
    "rtl/hdm_butterfly.sv",
    "rtl/hdm_mbist_bank.sv",
    "rtl/hdm_slice_readout.sv",
    "rtl/hdm_slice_ctrl.sv",
    "rtl/hdm_slice.sv",
    "rtl/hdm_sync.sv",
    "rtl/hdm_reset_sync.sv",
    "rtl/hdm_clock_gate.sv",
    "rtl/hdm_iso_clamp.sv",
    "rtl/hdm_test_access.sv",
    "rtl/hdm_toggle_sync.sv",
    "rtl/hdm_cmd_sync.sv",
    "rtl/hdm_ahb_slave.sv",
    "rtl/hdm_reg_file.sv",
    "rtl/hdm_gate_seq.sv",
    "rtl/hdm_record_fifo.sv",
    "rtl/hdm_input_dist.sv",
    "rtl/hdm_acq_ctrl.sv",
    "rtl/hdm_result_fifo.sv",
    "rtl/hdm_result_merge.sv",
    "rtl/hdm_fail_flag.sv",
    "rtl/hdm_power_ctrl.sv",
    "rtl/hdm_slice_band.sv",
    "rtl/hdm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.615,
      "target_ns": 9.615
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hdm_tb",
    "files": [
      "tb/hdm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +verilator+rand+reset+2 +verilator+seed+1",
      "+test=peaks +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=sync +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=backpressure +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=malformed +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=saturation +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=resets +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=power +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=bist +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=commands +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=test_mode +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_values +seed=12 +verilator+rand+reset+1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/hdm_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "hdm_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/hdm_top_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
