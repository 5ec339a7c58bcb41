{
  "top": "l2p",
  "files": [
    "rtl/l2p_sync.v",
    "rtl/l2p_clock_gate.v",
    "rtl/l2p_sram_256x128.v",
    "rtl/l2p_sram_256x64.v",
    "rtl/l2p_sram_256x34.v",
    "rtl/l2p_regfile_128x64.v",
    "rtl/l2p_fifo.v",
    "rtl/l2p_reset_ctrl.v",
    "rtl/l2p_intake.v",
    "rtl/l2p_match_table.v",
    "rtl/l2p_lookup_history.v",
    "rtl/l2p_pipe.v",
    "rtl/l2p_map_cache.v",
    "rtl/l2p_fill.v",
    "rtl/l2p_merge.v",
    "rtl/l2p_commit.v",
    "rtl/l2p_response.v",
    "rtl/l2p_config.v",
    "rtl/l2p_regs.v",
    "rtl/l2p.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "l2p_tb",
    "files": [
      "model/l2p_model.sv",
      "tb/l2p_axi_slave.sv",
      "tb/l2p_flash_model.sv",
      "tb/l2p_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=line",
      "+test=same_bank",
      "+test=slot_share",
      "+test=displace",
      "+test=awready_hold",
      "+test=core_reset",
      "+test=wake",
      "+test=reg_reset",
      "+test=protocol",
      "+test=random",
      "+test=murphi"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/l2p_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/l2p/setup.tcl",
    "sdc": [
      "constraints/l2p_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
