module hpcd_reset_copies_check (
  input logic clk,
  input logic rst_n,
  input logic ring_clk,
  input logic ring_rst_n,
  input logic test_mode
);

  logic            ingress_rst_n;
  logic            ingress_station_rst_n;
  logic [4:0]      ingress_port_rst_n;
  logic            scheduler_rst_n;
  logic            egress_line_rst_n;
  logic            egress_flag_rst_n;
  logic [3:0][3:0] egress_station_rst_n;
  logic            counters_rst_n;
  logic            crossing_rst_n;
  logic [4:0]      partition_rst_n;
  logic            ring_domain_rst_n;
  logic            core_ready;

  hpcd_reset_control dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .ingress_rst_n(ingress_rst_n),
    .ingress_station_rst_n(ingress_station_rst_n),
    .ingress_port_rst_n(ingress_port_rst_n),
    .scheduler_rst_n(scheduler_rst_n),
    .egress_line_rst_n(egress_line_rst_n),
    .egress_flag_rst_n(egress_flag_rst_n),
    .egress_station_rst_n(egress_station_rst_n),
    .counters_rst_n(counters_rst_n),
    .crossing_rst_n(crossing_rst_n),
    .partition_rst_n(partition_rst_n),
    .ring_domain_rst_n(ring_domain_rst_n),
    .core_ready(core_ready)
  );

  // The registers start in any state, so the copies agree only from the first clk edge on.
  logic clocked = 1'b0;

  always_ff @(posedge clk) begin
    clocked <= 1'b1;
  end

  // every copy against ingress_rst_n, which takes the core reset as in release 1.3
  always_comb begin
    if (clocked) begin
      assert (ingress_station_rst_n == ingress_rst_n);
      assert (ingress_port_rst_n == {5{ingress_rst_n}});
      assert (egress_line_rst_n == ingress_rst_n);
      assert (egress_flag_rst_n == ingress_rst_n);
      assert (egress_station_rst_n == {16{ingress_rst_n}});
      assert (scheduler_rst_n == ingress_rst_n);
      assert (counters_rst_n == ingress_rst_n);
      assert (crossing_rst_n == ingress_rst_n);
      assert (partition_rst_n == {5{ingress_rst_n}});
    end
  end

endmodule
