module hpcd_fourstate_bench;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SCAN_CHAINS = hpcd_pkg::TOP_SCAN_CHAINS;
  localparam real CLK_PERIOD_NS = 0.941;
  localparam real RING_PERIOD_NS = 4.0;

  // edges after a reset falls by which its logic is in reset and the outputs are defined
  localparam int CORE_RESET_ACTS = 8;
  localparam int RING_RESET_ACTS = 4;

  // edges after a reset falls, and after it rises, during which the inputs are not sampled
  localparam int CORE_IGNORE_FROM = 4;
  localparam int CORE_IGNORE_UNTIL = 5;
  localparam int RING_IGNORE_FROM = 3;
  localparam int RING_IGNORE_UNTIL = 4;

  logic clk;
  logic rst_n;
  logic in_valid;
  logic in_sof;
  logic [255:0] in_data;
  logic out_valid;
  logic out_sof;
  logic out_uncorrectable;
  logic [255:0] out_data;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  hpcd_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_sof(in_sof),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_sof(out_sof),
    .out_uncorrectable(out_uncorrectable),
    .out_data(out_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  longint cycle;
  longint ring_cycle;

  initial begin
    clk = 1'b0;
    cycle = 0;
    forever begin
      #(CLK_PERIOD_NS / 2.0);
      clk = 1'b1;
      cycle++;
      #(CLK_PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    ring_cycle = 0;
    #0.3;
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b1;
      ring_cycle++;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
    end
  end

  // control outputs of the top and of every partition
  function automatic bit known_core(output string name);
    name = "";
    if ($isunknown(out_valid)) name = "out_valid";
    else if ($isunknown(out_sof)) name = "out_sof";
    else if ($isunknown(out_uncorrectable)) name = "out_uncorrectable";
    else if ($isunknown(dut.cor_valid)) name = "slice cor_valid";
    else if ($isunknown(dut.stat_nonzero)) name = "slice stat_nonzero";
    else if ($isunknown(dut.stat_zero)) name = "slice stat_zero";
    else if ($isunknown(dut.stat_passes)) name = "slice stat_passes";
    else if ($isunknown(dut.stat_holds)) name = "slice stat_holds";
    else if ($isunknown(dut.cor_credit)) name = "crossbar cor_credit";
    else if ($isunknown(dut.fold_valid)) name = "crossbar fold_valid";
    else if ($isunknown(dut.flip_valid)) name = "crossbar flip_valid";
    else if ($isunknown(dut.stat_accepted)) name = "crossbar stat_accepted";
    else if ($isunknown(dut.stat_busy)) name = "crossbar stat_busy";
    return name == "";
  endfunction

  int core_checks;
  int ring_checks;
  int core_unknown;
  int ring_unknown;
  bit core_checking;
  bit ring_checking;
  bit start_unknown;

  always @(negedge clk) begin
    string name;
    if (cycle == 1 && $isunknown(out_valid))
      start_unknown = 1'b1;
    if (core_checking) begin
      core_checks++;
      if (!known_core(name)) begin
        core_unknown++;
        if (core_unknown <= 10)
          $display("cycle %0d: %s is unknown", cycle, name);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      ring_checks++;
      if ($isunknown(ring_out_valid)) begin
        ring_unknown++;
        if (ring_unknown <= 10)
          $display("ring cycle %0d: ring_out_valid is unknown", ring_cycle);
      end
    end
  end

  // inputs are unknown for as long as the logic behind them ignores them
  task automatic core_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (CORE_IGNORE_FROM) @(negedge clk);
    in_valid = 1'bx;
    in_sof = 1'bx;
    in_data = 'x;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    repeat (CORE_IGNORE_UNTIL) @(negedge clk);
    in_valid = 1'b0;
    in_sof = 1'b0;
    in_data = '0;
  endtask

  task automatic ring_reset(int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (RING_IGNORE_FROM) @(negedge ring_clk);
    ring_in_valid = 1'bx;
    ring_in_data = 'x;
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (RING_IGNORE_UNTIL) @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic ring_packet(bit write, logic [7:0] address, logic [7:0] data);
    logic [7:0] bytes [3];
    bytes = '{{write, 7'd0}, address, data};
    for (int n = 0; n < 3; n++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[n];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  // a frame of zeros with one error, decoded and corrected, or random words in a broken slot
  task automatic send_words(int count, bit well_formed);
    for (int w = 0; w < count; w++) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_sof = well_formed && w == 0;
      if (well_formed) begin
        in_data = '0;
        if (w == 3)
          in_data[200] = 1'b1;
      end else
        for (int k = 0; k < 8; k++)
          in_data[32*k +: 32] = $urandom;
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_sof = 1'b0;
    in_data = '0;
  endtask

  initial begin
    #(10000.0);
    $display("FAIL four-state reset: watchdog");
    $fatal(1, "watchdog");
  end

  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    in_valid = 1'bx;
    in_sof = 1'bx;
    in_data = 'x;
    ring_in_valid = 1'bx;
    ring_in_data = 'x;
    scan_in = 'x;

    fork
      begin
        repeat (CORE_RESET_ACTS) @(negedge clk);
        core_checking = 1'b1;
        repeat (16) @(negedge clk);
        rst_n = 1'b1;
        repeat (CORE_IGNORE_UNTIL) @(negedge clk);
        in_valid = 1'b0;
        in_sof = 1'b0;
        in_data = '0;
      end
      begin
        repeat (RING_RESET_ACTS) @(negedge ring_clk);
        ring_checking = 1'b1;
        repeat (4) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (RING_IGNORE_UNTIL) @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = '0;
      end
    join

    // traffic, then each reset alone in the middle of it
    repeat (40) @(negedge clk);
    fork
      begin
        send_words(128, 1'b1);
        send_words(128, 1'b1);
        send_words(60, 1'b0);
      end
      begin
        ring_packet(1'b0, 8'd0, 8'd0);
        repeat (20) @(negedge ring_clk);
        ring_packet(1'b1, 8'd1, 8'd2);
      end
    join
    core_reset(10);
    send_words(128, 1'b1);
    send_words(40, 1'b0);
    ring_packet(1'b0, 8'd2, 8'd0);
    ring_reset(5);
    ring_packet(1'b0, 8'd8, 8'd0);
    repeat (400) @(negedge clk);

    $display("four-state reset: %0d clk cycles and %0d ring cycles checked after the resets acted", core_checks, ring_checks);
    if (!start_unknown) begin
      $display("FAIL four-state reset: out_valid was known before reset, so the start was not unknown");
      $fatal(1, "no unknown start");
    end else if (core_unknown + ring_unknown > 0) begin
      $display("FAIL four-state reset: %0d clk cycles and %0d ring cycles with an unknown control output",
               core_unknown, ring_unknown);
      $fatal(1, "unknown control output");
    end else begin
      $display("PASS four-state reset: no control output unknown after the resets acted");
      $finish;
    end
  end

endmodule
