module hpcd_reset_control (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            ring_clk,
  input  logic            ring_rst_n,
  input  logic            test_mode,
  output logic            ingress_rst_n,
  output logic            ingress_station_rst_n,
  output logic [4:0]      ingress_port_rst_n,
  output logic            scheduler_rst_n,
  output logic            egress_line_rst_n,
  output logic            egress_flag_rst_n,
  output logic [3:0][3:0] egress_station_rst_n,
  output logic            counters_rst_n,
  output logic            crossing_rst_n,
  output logic [4:0]      partition_rst_n,
  output logic            ring_domain_rst_n,
  output logic            core_ready
);

  logic core_rst_n;
  logic core_released;
  logic core_synced;
  logic ring_released;
  logic ring_synced;
  logic [3:0] startup_count;

  // core reset
  hpcd_reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_in_n(rst_n),
    .reset_out_n(core_released)
  );

  hpcd_sync u_core_reset_stages (
    .clk(clk),
    .data_in(core_released),
    .data_out(core_synced)
  );

  (* dont_touch = "true" *)
  hpcd_reset_bypass u_core_bypass (
    .test_mode(test_mode),
    .reset_in_n(rst_n),
    .synced_n(core_synced),
    .reset_out_n(core_rst_n)
  );

  // ring reset
  hpcd_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .reset_in_n(ring_rst_n),
    .reset_out_n(ring_released)
  );

  hpcd_sync u_ring_reset_stages (
    .clk(ring_clk),
    .data_in(ring_released),
    .data_out(ring_synced)
  );

  (* dont_touch = "true" *)
  hpcd_reset_bypass u_ring_bypass (
    .test_mode(test_mode),
    .reset_in_n(ring_rst_n),
    .synced_n(ring_synced),
    .reset_out_n(ring_domain_rst_n)
  );

  // One register for every unit and every partition (slices 0 to 3, crossbar), so that all
  // leave reset in the same cycle. The wide ingress and egress stations take one copy for
  // each group of loads, so that no reset passes a long buffer tree. Synthesis must keep
  // these equal registers apart.
  always_ff @(posedge clk) begin
    ingress_rst_n <= core_rst_n;
    ingress_station_rst_n <= core_rst_n;
    ingress_port_rst_n <= {5{core_rst_n}};
    scheduler_rst_n <= core_rst_n;
    egress_line_rst_n <= core_rst_n;
    egress_flag_rst_n <= core_rst_n;
    egress_station_rst_n <= {16{core_rst_n}};
    counters_rst_n <= core_rst_n;
    crossing_rst_n <= core_rst_n;
    partition_rst_n <= {5{core_rst_n}};
  end

  // ready stays low for 16 cycles after reset, longer than two ring periods,
  // so that the ring domain always sees it fall and rise again
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      startup_count <= 4'd0;
      core_ready <= 1'b0;
    end else begin
      if (!core_ready) begin
        startup_count <= startup_count + 4'd1;
      end
      core_ready <= core_ready || startup_count == 4'd15;
    end
  end

endmodule
