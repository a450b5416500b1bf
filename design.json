{
  "top": "marten_corr",
  "files": [
    "rtl/marten_corr.v",
    "rtl/mc_reset_sync.v",
    "rtl/mc_sync_cell.v",
    "rtl/mc_clock_gate.v",
    "rtl/mc_elastic_ram.v",
    "rtl/mc_code_ram.v",
    "rtl/mc_period_ram.v",
    "rtl/mc_lane_rx.v",
    "rtl/mc_front.v",
    "rtl/mc_schedule.v",
    "rtl/mc_lane_read.v",
    "rtl/mc_nco.v",
    "rtl/mc_sine_table.v",
    "rtl/mc_derotator.v",
    "rtl/mc_code_gen.v",
    "rtl/mc_correlator.v",
    "rtl/mc_sample_tree.v",
    "rtl/mc_code_chain.v",
    "rtl/mc_lag_cell.v",
    "rtl/mc_corr_bank.v",
    "rtl/mc_narrow.v",
    "rtl/mc_dump_writer.v",
    "rtl/mc_period_buffer.v",
    "rtl/mc_doppler.v",
    "rtl/mc_fft16.v",
    "rtl/mc_power.v",
    "rtl/mc_peak_search.v",
    "rtl/mc_det_stream.v",
    "rtl/mc_track.v",
    "rtl/mc_divider.v",
    "rtl/mc_ahb_slave.v",
    "rtl/mc_core_regs.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "rx0_clk",
      "period_ns": 3.332,
      "target_ns": 3.333
    },
    {
      "port": "rx1_clk",
      "period_ns": 3.332,
      "target_ns": 3.333
    },
    {
      "port": "rx2_clk",
      "period_ns": 3.332,
      "target_ns": 3.333
    },
    {
      "port": "rx3_clk",
      "period_ns": 3.332,
      "target_ns": 3.333
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "marten_corr_tb",
    "files": [
      "tb/marten_corr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=track",
      "+test=acquire",
      "+test=shift_change",
      "+test=reacquire",
      "+test=loss",
      "+test=resets",
      "+test=lanes",
      "+test=ahb",
      "+test=resets_min",
      "+test=backpressure",
      "+test=sweep"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/marten_model.py",
  "macros": [
    "fakeregfile_32x46",
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/marten_corr.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
