{
  "top": "hpcd_slice",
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
    "rtl/hpcd_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8696,
      "target_ns": 0.8696
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hpcd_tb",
    "files": [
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
      "rtl/hpcd_top.sv",
      "tests/models/AND2x2_ASAP7_75t_R.sv",
      "tests/models/TIEHIx1_ASAP7_75t_R.sv",
      "tests/models/TIELOx1_ASAP7_75t_R.sv",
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
      "+test=random +revision=14"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/specification.rst",
  "model": "model/frame.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hpcd_slice.cfg",
    "sdc": [
      "constraints/hpcd_slice.sdc"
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
