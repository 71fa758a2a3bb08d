module hpcd_crossing_held_check (
  input logic        clk,
  input logic        core_rst_n,
  input logic        ring_clk,
  input logic        ring_rst_n,
  input logic        ring_config_send,
  input logic [4:0]  ring_config,
  input logic        core_ready,
  input logic        core_counters_send,
  input logic [59:0] core_counters
);

  logic [4:0]  core_config;
  logic        ring_core_ready_rise;
  logic [59:0] ring_counters;
  logic        ring_flagged;

  hpcd_crossing dut (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_config_send(ring_config_send),
    .ring_config(ring_config),
    .core_config(core_config),
    .core_ready(core_ready),
    .ring_core_ready_rise(ring_core_ready_rise),
    .core_counters_send(core_counters_send),
    .core_counters(core_counters),
    .ring_counters(ring_counters),
    .ring_flagged(ring_flagged)
  );

  // counters
  // The registers start in any state, so each domain is judged from its first edge on.
  logic        clk_seen = 1'b0;
  logic [60:0] counters_held_before;
  logic        counters_toggle_before;

  always_ff @(posedge clk) begin
    clk_seen <= 1'b1;
    counters_held_before <= {dut.counters_held_tag, dut.counters_held};
    counters_toggle_before <= dut.counters_toggle;
  end

  // configuration
  logic        ring_seen = 1'b0;
  logic [5:0]  config_held_before;
  logic        config_toggle_before;

  always_ff @(posedge ring_clk) begin
    ring_seen <= 1'b1;
    config_held_before <= {dut.config_held_tag, dut.config_held};
    config_toggle_before <= dut.config_toggle;
  end

  // held data and its tag change only together with the toggle, and the tag is the new toggle
  always_comb begin
    if (clk_seen && {dut.counters_held_tag, dut.counters_held} != counters_held_before)
      assert (dut.counters_toggle != counters_toggle_before && dut.counters_held_tag == dut.counters_toggle);
    if (ring_seen && {dut.config_held_tag, dut.config_held} != config_held_before)
      assert (dut.config_toggle != config_toggle_before && dut.config_held_tag == dut.config_toggle);
  end

endmodule
