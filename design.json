{
  "top": "olbia_fxs",
  "files": [
    "rtl/fxs_pkg.sv",
    "rtl/fxs_sync.sv",
    "rtl/fxs_reset_sync.sv",
    "rtl/fxs_clock_gate.sv",
    "rtl/fxs_sram_2p.sv",
    "rtl/fxs_apb_if.sv",
    "rtl/fxs_csr.sv",
    "rtl/fxs_client_in.sv",
    "rtl/fxs_reserve.sv",
    "rtl/fxs_rate_adapt.sv",
    "rtl/fxs_cal_lists.sv",
    "rtl/fxs_distributor.sv",
    "rtl/fxs_ingress.sv",
    "rtl/fxs_position_decode.sv",
    "rtl/fxs_sequencer.sv",
    "rtl/fxs_slot_bank.sv",
    "rtl/fxs_rotate.sv",
    "rtl/fxs_mgmt_fifo.sv",
    "rtl/fxs_oh_gen.sv",
    "rtl/fxs_read_adapt.sv",
    "rtl/fxs_egress.sv",
    "rtl/olbia_fxs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "olbia_fxs_tb",
    "files": [
      "model/fxs_model_pkg.sv",
      "tb/fxs_tb_pkg.sv",
      "tb/olbia_fxs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=one_client",
      "+test=sixteen",
      "+test=two_200g",
      "+test=greedy",
      "+test=pauses",
      "+test=switches",
      "+test=resets",
      "+test=ppm",
      "+test=200g",
      "+test=overhead",
      "+test=lockout +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/olbia_fxs.sdc",
      "constraints/olbia_fxs_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_client_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
