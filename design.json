{
  "top": "sbs",
  "files": [
    "rtl/sbs_pkg.sv",
    "rtl/sbs_clock_gate.sv",
    "rtl/sbs_clock_mux.sv",
    "rtl/sbs_sync.sv",
    "rtl/sbs_reset_sync.sv",
    "rtl/sbs_sram_flit.sv",
    "rtl/sbs_sram_pointer.sv",
    "rtl/sbs_sram_reorder.sv",
    "rtl/sbs_cdc_fifo.sv",
    "rtl/sbs_flush_handshake.sv",
    "rtl/sbs_link_ingress.sv",
    "rtl/sbs_link_egress.sv",
    "rtl/sbs_reorder.sv",
    "rtl/sbs_link.sv",
    "rtl/sbs_response_xbar.sv",
    "rtl/sbs_regs.sv",
    "rtl/sbs_bank.sv",
    "rtl/sbs_queue_manager.sv",
    "rtl/sbs_enqueue.sv",
    "rtl/sbs_dequeue_scheduler.sv",
    "rtl/sbs_staging.sv",
    "rtl/sbs.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.678, "target_ns": 0.678},
    {"port": "clk_link", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_reg", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "clk_shift", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_link_n", "active": "low", "sync": false},
    {"port": "rst_reg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "sbs_tb",
    "files": ["tb/sbs_tb_pkg.sv", "tb/sbs_tb.sv"],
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
  "macros": ["fakeram_256x128", "fakeram7_256x32", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/sbs_func.sdc"]},
  "goal": {"figure": "bench_req_flits_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
