{
  "top": "singida_dc",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/branch_writer.sv",
    "rtl/branch_reader.sv",
    "rtl/event_counter.sv",
    "rtl/deskew.sv",
    "rtl/equalizer.sv",
    "rtl/profile_ctrl.sv",
    "rtl/combiner.sv",
    "rtl/slicer.sv",
    "rtl/register_file.sv",
    "rtl/axi_slave.sv",
    "rtl/singida_dc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "bclk0",
      "period_ns": 29.4,
      "target_ns": 29.4
    },
    {
      "port": "bclk1",
      "period_ns": 29.4,
      "target_ns": 29.4
    },
    {
      "port": "bclk2",
      "period_ns": 29.4,
      "target_ns": 29.4
    },
    {
      "port": "bclk3",
      "period_ns": 29.4,
      "target_ns": 29.4
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_b0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_b1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_b2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_b3_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "singida_dc_tb",
    "files": [
      "tb/bench_probe_pkg.sv",
      "tb/singida_dc_model.sv",
      "tb/singida_dc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_branch",
      "+test=reset_commit",
      "+test=skew",
      "+test=slip",
      "+test=votes",
      "+test=snapshots",
      "+test=switch_writes",
      "+test=counters",
      "+test=branch_enable"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/singida_dc_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/singida_dc_func.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
