{
  "top": "hpcd_top",
  "files": [
    "rtl/hpcd_pkg.sv",
    "rtl/hpcd_clock_gate.sv",
    "rtl/hpcd_sram_128x64.sv",
    "rtl/hpcd_gf_log.sv",
    "rtl/hpcd_gf_inverse_cube.sv",
    "rtl/hpcd_decoder.sv",
    "rtl/hpcd_slice_fold.sv",
    "rtl/hpcd_slice_syndromes.sv",
    "rtl/hpcd_slice_schedule.sv",
    "rtl/hpcd_slice_lane.sv",
    "rtl/hpcd_slice_flip.sv",
    "rtl/hpcd_slice_banks.sv",
    "rtl/hpcd_slice.sv",
    "rtl/hpcd_xbar_lane.sv",
    "rtl/hpcd_xbar_bank.sv",
    "rtl/hpcd_xbar_slots.sv",
    "rtl/hpcd_xbar_port.sv",
    "rtl/hpcd_xbar.sv",
    "rtl/hpcd_sync.sv",
    "rtl/hpcd_reset_sync.sv",
    "rtl/hpcd_reset_bypass.sv",
    "rtl/hpcd_reset_control.sv",
    "rtl/hpcd_crossing.sv",
    "rtl/hpcd_ingress.sv",
    "rtl/hpcd_scheduler.sv",
    "rtl/hpcd_egress.sv",
    "rtl/hpcd_counters.sv",
    "rtl/hpcd_tie_cells.sv",
    "rtl/hpcd_ring_node.sv",
    "rtl/hpcd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8696,
      "target_ns": 0.8696
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hpcd_tb",
    "files": [
      "tb/hpcd_check_pkg.sv",
      "tb/hpcd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/codewords.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +revision=14",
      "+test=single_error +revision=14",
      "+test=heavy +revision=14",
      "+test=fragments +revision=14",
      "+test=early_rephase +revision=14",
      "+test=core_reset +revision=14",
      "+test=ring_reset +revision=14",
      "+test=config +revision=14",
      "+test=radius +revision=14",
      "+test=random +revision=14",
      "+test=resend +ring_period_ns=30 +revision=14",
      "+test=uncorrectable_count +revision=14"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/frame.py",
  "macros": [
    "fakeregfile_128x64",
    "hpcd_slice",
    "hpcd_xbar"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hpcd_top.cfg",
    "sdc": [
      "constraints/hpcd_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
