{
  "top": "sbs",
  "files": [
    "build/eco/src/rtl/sbs_pkg.sv",
    "build/eco/src/rtl/sbs_clock_gate.sv",
    "build/eco/src/rtl/sbs_clock_mux.sv",
    "build/eco/src/rtl/sbs_sync.sv",
    "build/eco/src/rtl/sbs_reset_sync.sv",
    "build/eco/src/rtl/sbs_sram_flit.sv",
    "build/eco/src/rtl/sbs_sram_pointer.sv",
    "build/eco/src/rtl/sbs_sram_reorder.sv",
    "build/eco/src/rtl/sbs_cdc_fifo.sv",
    "build/eco/src/rtl/sbs_flush_handshake.sv",
    "build/eco/src/rtl/sbs_link_ingress.sv",
    "build/eco/src/rtl/sbs_link_egress.sv",
    "build/eco/src/rtl/sbs_reorder.sv",
    "build/eco/src/rtl/sbs_link.sv",
    "build/eco/src/rtl/sbs_response_xbar.sv",
    "build/eco/src/rtl/sbs_regs.sv",
    "build/eco/src/rtl/sbs_bank.sv",
    "build/eco/src/rtl/sbs_queue_manager.sv",
    "build/eco/src/rtl/sbs_enqueue.sv",
    "build/eco/src/rtl/sbs_dequeue_scheduler.sv",
    "build/eco/src/rtl/sbs_staging.sv",
    "build/eco/src/rtl/sbs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.678,
      "target_ns": 0.678
    },
    {
      "port": "clk_link",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_shift",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_link_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sbs_tb",
    "files": [
      "build/eco/src/tb/sbs_tb_pkg.sv",
      "build/eco/src/tb/sbs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset_core",
      "+test=reset_link",
      "+test=reset_reg",
      "+test=reset_all +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_all +verilator+rand+reset+2 +verilator+seed+29 +seed=2",
      "+test=errors",
      "+test=map_limits",
      "+test=backpressure",
      "+test=mixed",
      "+test=scan"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sbs_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sbs_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_req_flits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
