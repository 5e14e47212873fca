{
  "top": "iwan_wpd",
  "files": [
    "rtl/iwan_pkg.sv",
    "rtl/cg_cell.sv",
    "rtl/rst_sync.sv",
    "rtl/sync_cell.sv",
    "rtl/sram_color.sv",
    "rtl/sram_pos.sv",
    "rtl/ras_in.sv",
    "rtl/rob_alloc.sv",
    "rtl/pos_queue.sv",
    "rtl/scoreboard.sv",
    "rtl/ret_link.sv",
    "rtl/ret_xbar.sv",
    "rtl/rob_bank.sv",
    "rtl/retire.sv",
    "rtl/reorder_buffer.sv",
    "rtl/packer.sv",
    "rtl/dispatch.sv",
    "rtl/disp_link.sv",
    "rtl/csr.sv",
    "rtl/thermal.sv",
    "rtl/iwan_wpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "aclk",
      "period_ns": 1.904,
      "target_ns": 1.904
    },
    {
      "port": "sens_clk",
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
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iwan_wpd_tb",
    "files": [
      "tb/tsense_stim.sv",
      "views/tsense_model.sv",
      "tb/iwan_wpd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=workload_ooo",
      "+test=latency",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=tiles",
      "+test=credits_throttle",
      "+test=csr",
      "+test=resets +verilator+rand+reset+2",
      "+test=tag_errors",
      "+test=partial",
      "+test=idle"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/wpd.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "tsense"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
