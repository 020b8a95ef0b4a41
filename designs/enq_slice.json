{
  "top": "enq_slice",
  "files": [
    "rtl/enq_pkg.sv",
    "rtl/enq_icg.sv",
    "rtl/enq_sram_256x128.sv",
    "rtl/enq_inq.sv",
    "rtl/enq_alloc.sv",
    "rtl/enq_replay.sv",
    "rtl/enq_bank_arb.sv",
    "rtl/enq_drain_arb.sv",
    "rtl/enq_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_q",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_q_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "enq_tb",
    "files": [
      "rtl/enq_sync.sv",
      "rtl/enq_rst_sync.sv",
      "rtl/enq_bus_stage.sv",
      "rtl/enq_counter.sv",
      "rtl/enq_ovf_count.sv",
      "rtl/enq_front.sv",
      "rtl/enq_cfg.sv",
      "rtl/enq_drain_buf.sv",
      "rtl/enq_top.sv",
      "tb/enq_ref_pkg.sv",
      "tb/enq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=spread",
      "+test=random_workload +seed=1",
      "+test=latency",
      "+test=same_queue",
      "+test=validation",
      "+test=overflow",
      "+test=drain_stalls +seed=2",
      "+test=ahb",
      "+test=reset_q",
      "+test=reset_f",
      "+test=replay_room",
      "+test=hold_stall"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/enq_ref_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/enq_slice/config.mk",
    "sdc": [
      "constraints/enq_slice.func.sdc"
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
