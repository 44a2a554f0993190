{
  "top": "m2s_ingress",
  "files": [
    "rtl/m2s_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/ingress_link_fifo.sv",
    "rtl/ingress_header_skid.sv",
    "rtl/ingress_unpacker.sv",
    "rtl/ingress_decoder.sv",
    "rtl/ingress_window.sv",
    "rtl/ingress_registers.sv",
    "rtl/ram_32x46.sv",
    "rtl/ingress_header_queue.sv",
    "rtl/ram_64x64.sv",
    "rtl/ingress_data_buffer.sv",
    "rtl/ingress_sched_lines.sv",
    "rtl/ingress_scheduler.sv",
    "rtl/ingress_dispatch.sv",
    "rtl/m2s_ingress.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_sync_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "m2s_tb",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/reset_sync.sv",
      "rtl/xbar_station.sv",
      "rtl/egress_header_queue.sv",
      "rtl/egress_data_buffer.sv",
      "rtl/egress_credit_counter.sv",
      "rtl/egress_arbiter.sv",
      "rtl/egress_registers.sv",
      "rtl/m2s_egress.sv",
      "rtl/credit_merge.sv",
      "rtl/axi_lite_slave.sv",
      "rtl/csr_hub.sv",
      "rtl/m2s_port.sv",
      "model/m2s_model_pkg.sv",
      "tb/m2s_tb_pkg.sv",
      "tb/m2s_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_ingress",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=flit256",
      "+test=windows",
      "+test=credits",
      "+test=resets",
      "+test=registers",
      "+test=arbitration",
      "+test=arbitration +seed=4",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=5"
    ],
    "timescale": "1ns/1ps",
    "seconds": 2
  },
  "spec": "doc/plan.rst",
  "model": "model/m2s_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/m2s_ingress/config.mk",
    "sdc": [
      "flow/m2s_ingress/m2s_ingress.sdc"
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
