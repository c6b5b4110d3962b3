{
  "top": "mf_seq",
  "files": [
    "rtl/mf_seq.v",
    "rtl/mf_seq_best.v",
    "rtl/mf_seq_copy.v",
    "rtl/mf_seq_encode.v",
    "rtl/mf_seq_output.v",
    "rtl/mf_seq_parse.v",
    "rtl/mf_seq_ring.v",
    "rtl/mf_seq_tester.v",
    "rtl/mf_seq_window.v",
    "rtl/mf_clock_gate.v",
    "rtl/mf_sram_64x256.v"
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
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "culiacan_mf_tb",
    "files": [
      "rtl/culiacan_mf.v",
      "rtl/mf_axil_regs.v",
      "rtl/mf_bank.v",
      "rtl/mf_bank_buffer.v",
      "rtl/mf_bank_compare.v",
      "rtl/mf_bank_fetch.v",
      "rtl/mf_bank_fifo.v",
      "rtl/mf_bank_lookup.v",
      "rtl/mf_bank_window.v",
      "rtl/mf_clock_mux.v",
      "rtl/mf_credit.v",
      "rtl/mf_crossbar.v",
      "rtl/mf_hash.v",
      "rtl/mf_ingress.v",
      "rtl/mf_pulse_sync.v",
      "rtl/mf_reset_ctrl.v",
      "rtl/mf_reset_sync.v",
      "rtl/mf_rf_128x64.v",
      "rtl/mf_sensor_if.v",
      "rtl/mf_sync.v",
      "rtl/mf_top_status.v",
      "tb/mf_sensor_pkg.sv",
      "tb/culiacan_mf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "instance": "dut.u_seq",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=reset_clk +seed=2",
      "+test=reset_axil +seed=3",
      "+test=reset_both +seed=4",
      "+test=droop +seed=5",
      "+test=regs +seed=6",
      "+test=directed",
      "+test=sensor +seed=7",
      "+test=random +seed=8",
      "+test=reset_valid +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mf_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mf_seq/config.mk",
    "sdc": [
      "constraints/mf_seq_func.sdc",
      "constraints/mf_seq_shift.sdc"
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
