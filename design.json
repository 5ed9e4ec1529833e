{
  "top": "tdisp_engine",
  "files": [
    "rtl/sync_cell.v",
    "rtl/clock_gate.v",
    "rtl/reset_sync.v",
    "rtl/reset_ctrl.v",
    "rtl/ram_image.v",
    "rtl/ram_nonce.v",
    "rtl/wbuf.v",
    "rtl/commit_engine.v",
    "rtl/write_checker.v",
    "rtl/state_engine.v",
    "rtl/async_fifo.v",
    "rtl/message_port.v",
    "rtl/nonce_pool.v",
    "rtl/report_store.v",
    "rtl/response_builder.v",
    "rtl/responder.v",
    "rtl/reg_file.v",
    "rtl/axi_port.v",
    "rtl/tdisp_engine.v",
    "rtl/models/fakeregfile_128x64.v",
    "rtl/models/fakeram7_64x256.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_axi",
      "period_ns": 2.222,
      "target_ns": 2.222
    },
    {
      "port": "clk_msg",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_msg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tdisp_tb",
    "files": [
      "tb/tdisp_ref.sv",
      "tb/tdisp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=codes",
      "+test=powerup,regs",
      "+test=review",
      "+test=workload +seed=2",
      "+test=resets +seed=4",
      "+test=codes +seed=5",
      "+test=review,sweep +seed=3",
      "+test=races",
      "+test=races,workload +period_ns=1.0",
      "+test=races,resets +seed=4 +period_ns=0.995"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tdisp_engine_func.sdc"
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
