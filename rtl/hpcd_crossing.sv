module hpcd_crossing (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        ring_config_send,
  input  logic [4:0]  ring_config,
  output logic [4:0]  core_config,

  input  logic        core_ready,
  output logic        ring_core_ready_rise,

  input  logic        core_counters_send,
  input  logic [59:0] core_counters,
  output logic [59:0] ring_counters,
  output logic        ring_flagged
);

  localparam logic [4:0] CONFIG_DEFAULT = 5'b00011;

  logic [4:0]  config_held;
  logic        config_held_tag;
  logic        config_toggle;
  logic        config_toggle_synced;
  logic        config_toggle_seen;
  logic        config_update;
  logic        core_ready_synced;
  logic        core_ready_seen;
  logic [59:0] counters_held;
  logic        counters_held_tag;
  logic        counters_toggle;
  logic        counters_toggle_synced;
  logic        counters_toggle_seen;
  logic        counters_update;
  logic        uncorrectable_news;

  // held data changes only with a send, which flips its toggle, so the receiver never takes
  // it while it changes. Its tag is the toggle value of that send. A reset clears the toggle
  // alone, and the receiver takes the data only when the synchronized toggle equals the tag,
  // so a toggle cleared by a reset loads nothing.

  // configuration, ring to core
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      config_toggle <= 1'b0;
    end else if (ring_config_send) begin
      config_toggle <= !config_toggle;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst_n && ring_config_send) begin
      config_held <= ring_config;
      config_held_tag <= !config_toggle;
    end
  end

  hpcd_sync u_config_sync (
    .clk(clk),
    .data_in(config_toggle),
    .data_out(config_toggle_synced)
  );

  // a toggle that arrives during reset is dropped, because the core asks for
  // the configuration again once it is ready
  assign config_update = config_toggle_synced != config_toggle_seen && config_toggle_synced == config_held_tag;

  always_ff @(posedge clk) begin
    config_toggle_seen <= config_toggle_synced;
    if (!core_rst_n) begin
      core_config <= CONFIG_DEFAULT;
    end else if (config_update) begin
      core_config <= config_held;
    end
  end

  // core ready, core to ring
  hpcd_sync u_ready_sync (
    .clk(ring_clk),
    .data_in(core_ready),
    .data_out(core_ready_synced)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      core_ready_seen <= 1'b0;
    end else begin
      core_ready_seen <= core_ready_synced;
    end
  end

  assign ring_core_ready_rise = core_ready_synced && !core_ready_seen;

  // counters, core to ring
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      counters_toggle <= 1'b0;
    end else if (core_counters_send) begin
      counters_toggle <= !counters_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst_n && core_counters_send) begin
      counters_held <= core_counters;
      counters_held_tag <= !counters_toggle;
    end
  end

  hpcd_sync u_counters_sync (
    .clk(ring_clk),
    .data_in(counters_toggle),
    .data_out(counters_toggle_synced)
  );

  assign counters_update = counters_toggle_synced != counters_toggle_seen && counters_toggle_synced == counters_held_tag;

  always_ff @(posedge ring_clk) begin
    counters_toggle_seen <= counters_toggle_synced;
    if (!ring_rst_n) begin
      ring_counters <= '0;
    end else if (counters_update) begin
      ring_counters <= counters_held;
    end
  end

  // flagged frame news, high in the cycle whose edge loads a new uncorrectable count into the copy
  // a new count of zero is ignored, because a core reset sends one
  assign uncorrectable_news = counters_held[31:16] != ring_counters[31:16] && counters_held[31:16] != 16'd0;
  assign ring_flagged = counters_update && uncorrectable_news;

endmodule
