{
  "top": "srf_hub",
  "files": [
    "rtl/srf_pkg.sv",
    "rtl/srf_clock_gate.sv",
    "rtl/srf_hub.sv",
    "rtl/srf_hub_channel.sv",
    "rtl/srf_hub_fifo.sv",
    "rtl/srf_hub_inbound.sv",
    "rtl/srf_hub_outbound.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.06667,
      "target_ns": 1.06667
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "srf_tb",
    "files": [
      "rtl/srf.sv",
      "rtl/srf_arbiter.sv",
      "rtl/srf_bank.sv",
      "rtl/srf_bank_channel_slot.sv",
      "rtl/srf_bank_cluster_slot.sv",
      "rtl/srf_bank_slice.sv",
      "rtl/srf_bank_slot_state.sv",
      "rtl/srf_descriptors.sv",
      "rtl/srf_lane_pipe.sv",
      "rtl/srf_regs.sv",
      "rtl/srf_regs_counter.sv",
      "rtl/srf_sram.sv",
      "tb/srf_model.sv",
      "tb/srf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_hub",
    "plusargs": [
      "+test=workload",
      "+test=writes",
      "+test=stores",
      "+test=network",
      "+test=commands",
      "+test=axi",
      "+test=core_reset",
      "+test=ctl_reset",
      "+test=lockstep",
      "+test=stalls",
      "+test=contention"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/srf_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/srf_hub/config.mk",
    "sdc": [
      "constraints/srf_hub.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
