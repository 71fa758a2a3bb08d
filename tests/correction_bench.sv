module hpcd_correction_bench;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SCAN_CHAINS = hpcd_pkg::TOP_SCAN_CHAINS;
  localparam real CLK_PERIOD_NS = 0.941;
  localparam real RING_PERIOD_NS = 4.0;
  localparam int WORDS = 128;

  // The first word is sampled at the sixth edge after the reset rises, plus this delay.
  // The delay puts the fold slots' rotation at bank 0 in window cycle 0, as the model assumes.
  localparam int START_DELAY = 30;
  localparam int ROTATION = 0;

  localparam int RESET_CYCLES = 8;
  localparam int RETURN_WAIT = 600;
  localparam int REPORT_LIMIT = 4;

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
    .ring_in_valid(1'b0),
    .ring_in_data(8'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // clocks
  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD_NS / 2.0);
      clk = 1'b1;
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

  // case file, read a line at a time
  int case_file;
  int line;

  function automatic logic [255:0] next_line();
    string text;
    logic [255:0] value;
    while ($fgets(text, case_file) > 0) begin
      line++;
      if (text.len() >= 2 && text.substr(0, 1) == "//")
        continue;
      if ($sscanf(text, "%h", value) == 1 && !$isunknown(value))
        return value;
      if (text != "\n") begin
        $display("FAIL correction bench: line %0d of the case file is not a hex value", line);
        $fatal(1, "case file");
      end
    end
    $display("FAIL correction bench: the case file ends at line %0d", line);
    $fatal(1, "case file");
    return '0;
  endfunction

  function automatic bit data_left();
    string text;
    while ($fgets(text, case_file) > 0)
      if (text != "\n" && !(text.len() >= 2 && text.substr(0, 1) == "//"))
        return 1'b1;
    return 1'b0;
  endfunction

  // one case
  logic [255:0] sent [WORDS];
  logic [255:0] expected [WORDS];
  int errors;
  bit expected_flag;
  int expected_passes;

  task automatic read_case();
    logic [255:0] header;
    logic [255:0] change;
    int changes;
    header = next_line();
    errors = int'(header[39:24]);
    expected_flag = header[20];
    expected_passes = int'(header[19:16]);
    changes = int'(header[15:0]);
    for (int w = 0; w < WORDS; w++) begin
      sent[w] = next_line();
      expected[w] = sent[w];
    end
    for (int n = 0; n < changes; n++) begin
      change = next_line();
      expected[change[14:8]][change[7:0]] ^= 1'b1;
    end
  endtask

  // received frame
  int returned;
  int word_misses;
  int flag_misses;
  int sof_misses;
  int passes_seen;

  always @(negedge clk) begin
    if (rst_n && out_valid) begin
      if (returned >= WORDS) begin
        word_misses++;
      end else begin
        if (out_data !== expected[returned]) begin
          if (word_misses < REPORT_LIMIT)
            $display("  word %0d differs in %0d bits", returned, $countones(out_data ^ expected[returned]));
          word_misses++;
        end
        if (out_uncorrectable !== expected_flag)
          flag_misses++;
        if (out_sof !== (returned == 0))
          sof_misses++;
        if (returned == 0)
          passes_seen = int'(dut.u_slice0.stat_passes);
      end
      returned++;
    end
  end

  // The crossbar's swap register is set in the cycle before window cycle 0.
  int rotation_misses;

  always @(negedge clk) begin
    if (rst_n && dut.u_xbar.swap && int'(dut.u_xbar.u_slots.first_bank) != (ROTATION + 3) % 4)
      rotation_misses++;
  end

  task automatic send_frame();
    for (int w = 0; w < WORDS; w++) begin
      in_valid = 1'b1;
      in_sof = w == 0;
      in_data = sent[w];
      @(negedge clk);
    end
    in_valid = 1'b0;
    in_sof = 1'b0;
    in_data = '0;
  endtask

  initial begin
    string path;
    int cases;
    int missed;
    int flagged;
    string missed_cases;

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    in_valid = 1'b0;
    in_sof = 1'b0;
    in_data = '0;

    if (!$value$plusargs("cases=%s", path)) begin
      $display("FAIL correction bench: no +cases=FILE");
      $fatal(1, "no case file");
    end
    case_file = $fopen(path, "r");
    if (case_file == 0) begin
      $display("FAIL correction bench: cannot open %s", path);
      $fatal(1, "no case file");
    end
    line = 0;
    cases = int'(next_line());
    if (cases == 0) begin
      $display("FAIL correction bench: %s holds no case", path);
      $fatal(1, "no case");
    end

    repeat (RESET_CYCLES) @(negedge clk);
    ring_rst_n = 1'b1;

    missed = 0;
    flagged = 0;
    missed_cases = "";
    for (int n = 0; n < cases; n++) begin
      read_case();

      // each case from reset, so that it meets the crossbar in the model's start state
      rst_n = 1'b0;
      repeat (RESET_CYCLES) @(negedge clk);
      returned = 0;
      word_misses = 0;
      flag_misses = 0;
      sof_misses = 0;
      rotation_misses = 0;
      passes_seen = -1;
      rst_n = 1'b1;
      repeat (5 + START_DELAY) @(negedge clk);

      send_frame();
      for (int wait_cycles = 0; wait_cycles < RETURN_WAIT && returned < WORDS; wait_cycles++)
        @(negedge clk);
      repeat (4) @(negedge clk);

      if (returned != WORDS || word_misses != 0 || flag_misses != 0 || sof_misses != 0
          || passes_seen != expected_passes || rotation_misses != 0) begin
        missed++;
        missed_cases = {missed_cases, $sformatf(" %0d", n)};
        $display("MISS case %0d, %0d errors: %0d of %0d words returned, %0d differ, flag %0d expected and wrong on %0d words, sof wrong on %0d, passes %0d expected %0d, rotation wrong %0d times",
                 n, errors, returned, WORDS, word_misses, expected_flag, flag_misses, sof_misses, passes_seen,
                 expected_passes, rotation_misses);
      end else begin
        $display("case %0d, %0d errors: output and flag %0d as the model gives, %0d passes", n, errors,
                 expected_flag, passes_seen);
      end
      flagged += int'(expected_flag);
    end

    if (data_left()) begin
      $display("FAIL correction bench: %s holds more than the %0d cases it counts", path, cases);
      $fatal(1, "case file");
    end

    if (missed == 0) begin
      $display("PASS correction bench: %0d cases from %s, %0d of them flagged", cases, path, flagged);
      $finish;
    end else begin
      $display("FAIL correction bench: %0d of %0d cases differ from the model:%s", missed, cases, missed_cases);
      $fatal(1, "correction bench failed");
    end
  end

endmodule
