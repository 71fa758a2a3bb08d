module hpcd_ring_bench;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SCAN_CHAINS = hpcd_pkg::TOP_SCAN_CHAINS;
  localparam real CLK_PERIOD_NS = 0.87;
  localparam real RING_PERIOD_NS = 4.0;
  localparam longint WATCHDOG_CYCLES = 80000;

  localparam logic [7:0] ADDRESS_FRAMES_LOW = 8'h02;
  localparam logic [7:0] ADDRESS_FRAMES_HIGH = 8'h03;
  localparam logic [7:0] ADDRESS_UNCORRECTABLE_LOW = 8'h04;
  localparam logic [7:0] ADDRESS_UNCORRECTABLE_HIGH = 8'h05;
  localparam logic [7:0] ADDRESS_STATUS = 8'h0B;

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
    .scan_in('0),
    .scan_out(scan_out)
  );

  longint cycle;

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
    #0.3;
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
    end
  end

  int misses;

  function automatic void expect_byte(logic [7:0] value, logic [7:0] expected, string what);
    if (value !== expected) begin
      misses++;
      $display("FAIL %s: read %h, expected %h", what, value, expected);
    end else begin
      $display("ok   %s: %h", what, value);
    end
  endfunction

  // core side
  // Words come without in_sof, so every slot that carries one is broken and counts once in
  // FRAMES and once in UNCORRECTABLE.
  bit words_on;

  always @(negedge clk) begin
    in_valid <= words_on;
    in_sof <= 1'b0;
    in_data <= words_on ? {8{$urandom}} : '0;
  end

  task automatic clk_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic one_broken_word();
    @(negedge clk);
    words_on = 1'b1;
    @(negedge clk);
    words_on = 1'b0;
  endtask

  task automatic core_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    clk_cycles(cycles);
    rst_n = 1'b1;
  endtask

  // ring side
  logic [7:0] returned [$];

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1)
      returned.push_back(ring_out_data);
  end

  task automatic ring_byte(logic [7:0] value);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = value;
  endtask

  task automatic ring_idle(int cycles);
    repeat (cycles) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = 8'h00;
    end
  endtask

  // a hop-0 read run and the third byte that leaves the node
  task automatic ring_run(logic [7:0] address, int length, output logic [7:0] value);
    returned.delete();
    ring_byte(8'h00);
    ring_byte(address);
    ring_byte(8'h00);
    for (int k = 3; k < length; k++)
      ring_byte(8'h5a);
    ring_idle(5);
    if (returned.size() != length) begin
      misses++;
      $display("FAIL a run of %0d bytes to address %h came back with %0d bytes", length, address,
               returned.size());
      value = 8'hxx;
    end else begin
      value = returned[2];
    end
  endtask

  task automatic ring_read(logic [7:0] address, output logic [7:0] value);
    ring_run(address, 3, value);
  endtask

  task automatic wait_frames(logic [7:0] count);
    logic [7:0] value;
    longint start;
    start = cycle;
    do begin
      ring_read(ADDRESS_FRAMES_LOW, value);
      if (cycle - start > 300 * 128) begin
        misses++;
        $display("FAIL FRAMES low did not reach %h within 300 slots (last %h)", count, value);
        return;
      end
    end while (value != count);
  endtask

  // flag of a broken slot, read with and without a four-byte read of STATUS before
  task automatic case_long_status(bit long_run);
    logic [7:0] value;
    core_reset(40);
    clk_cycles(60);
    one_broken_word();
    clk_cycles(700);
    if (long_run) begin
      ring_run(ADDRESS_STATUS, 4, value);
      $display("info four-byte read of STATUS left with %h in its third byte", value);
    end
    ring_read(ADDRESS_STATUS, value);
    expect_byte(value, 8'h01, long_run ? "STATUS after a four-byte read of STATUS" : "STATUS after a broken slot");
    ring_read(ADDRESS_STATUS, value);
    expect_byte(value, 8'h00, long_run ? "second STATUS read after the four-byte read" : "second STATUS read");
  endtask

  // copies across a core reset
  // The reset starts just after the copy with the given count has loaded, so no copy is in
  // flight. Counts 3 and 4 come with consecutive copies, so the counters' toggle is 1 at
  // one of the two resets.
  task automatic case_core_reset(logic [7:0] count);
    logic [7:0] value;
    core_reset(40);
    clk_cycles(20);
    words_on = 1'b1;
    wait_frames(count);
    @(negedge clk);
    rst_n = 1'b0;
    words_on = 1'b0;
    clk_cycles(100);
    ring_read(ADDRESS_FRAMES_LOW, value);
    expect_byte(value, count, $sformatf("FRAMES low during a core reset after copy %h", count));
    clk_cycles(150);
    ring_read(ADDRESS_FRAMES_LOW, value);
    expect_byte(value, count, $sformatf("FRAMES low late in the core reset after copy %h", count));
    rst_n = 1'b1;
    clk_cycles(120);
    ring_read(ADDRESS_FRAMES_LOW, value);
    expect_byte(value, 8'h00, $sformatf("FRAMES low after the zero copy that follows the reset after copy %h", count));
  endtask

  // a core reset just after a ring reset
  // The ring reset clears the copies and FLAGGED after the copy with the given count has
  // loaded, and the core reset follows before the next copy is sent. No copy is sent between
  // the two, so FRAMES low reads 0 and FLAGGED stays clear whatever the toggle was.
  task automatic case_ring_then_core_reset(logic [7:0] count);
    logic [7:0] value;
    core_reset(40);
    clk_cycles(20);
    words_on = 1'b1;
    wait_frames(count);
    words_on = 1'b0;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_idle(3);
    ring_rst_n = 1'b1;
    ring_idle(5);
    @(negedge clk);
    rst_n = 1'b0;
    clk_cycles(60);
    ring_read(ADDRESS_FRAMES_LOW, value);
    expect_byte(value, 8'h00, $sformatf("FRAMES low in a core reset after a ring reset, copy %h", count));
    rst_n = 1'b1;
    clk_cycles(120);
    ring_read(ADDRESS_STATUS, value);
    expect_byte(value, 8'h00, $sformatf("STATUS after a ring reset and a core reset, copy %h", count));
    ring_read(ADDRESS_FRAMES_LOW, value);
    expect_byte(value, 8'h00, $sformatf("FRAMES low after the zero copy, copy %h", count));
  endtask

  // high-byte snapshots across four-byte reads of the low bytes
  task automatic case_long_snapshot();
    logic [7:0] value;
    logic [7:0] frames_low;
    logic [7:0] uncorrectable_low;
    core_reset(40);
    clk_cycles(20);
    words_on = 1'b1;
    wait_frames(8'hfc);
    ring_read(ADDRESS_UNCORRECTABLE_LOW, uncorrectable_low);
    ring_read(ADDRESS_FRAMES_HIGH, value);
    expect_byte(value, 8'h00, "FRAMES high snapshot before the count passes 255");
    ring_read(ADDRESS_UNCORRECTABLE_HIGH, value);
    expect_byte(value, 8'h00, "UNCORRECTABLE high snapshot before the count passes 255");
    clk_cycles(8 * 128);
    ring_run(ADDRESS_FRAMES_LOW, 4, frames_low);
    ring_run(ADDRESS_UNCORRECTABLE_LOW, 4, uncorrectable_low);
    $display("info four-byte reads returned FRAMES low %h and UNCORRECTABLE low %h", frames_low,
             uncorrectable_low);
    ring_read(ADDRESS_FRAMES_HIGH, value);
    expect_byte(value, 8'h00, "FRAMES high after a four-byte read of FRAMES low");
    ring_read(ADDRESS_UNCORRECTABLE_HIGH, value);
    expect_byte(value, 8'h00, "UNCORRECTABLE high after a four-byte read of UNCORRECTABLE low");
    // counts past 255
    ring_read(ADDRESS_FRAMES_LOW, value);
    ring_read(ADDRESS_FRAMES_HIGH, value);
    expect_byte(value, 8'h01, "FRAMES high after a three-byte read of FRAMES low");
    ring_read(ADDRESS_UNCORRECTABLE_LOW, value);
    ring_read(ADDRESS_UNCORRECTABLE_HIGH, value);
    expect_byte(value, 8'h01, "UNCORRECTABLE high after a three-byte read of UNCORRECTABLE low");
    words_on = 1'b0;
  endtask

  initial begin
    misses = 0;
    words_on = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    clk_cycles(30);
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    ring_idle(10);

    case_long_status(1'b0);
    case_long_status(1'b1);
    case_core_reset(8'h03);
    case_core_reset(8'h04);
    case_ring_then_core_reset(8'h03);
    case_ring_then_core_reset(8'h04);
    case_long_snapshot();

    $display("cycles %0d", cycle);
    if (misses == 0)
      $display("PASS ring bench");
    else
      $display("FAIL ring bench: %0d misses", misses);
    $finish;
  end

  initial begin
    wait (cycle >= WATCHDOG_CYCLES);
    $display("FAIL ring bench: watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
