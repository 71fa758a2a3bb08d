module hpcd_bus_bench;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int DECODERS = hpcd_pkg::DECODERS;
  localparam int SCAN_CHAINS = hpcd_pkg::TOP_SCAN_CHAINS;
  localparam real CLK_PERIOD_NS = 0.941;
  localparam real RING_PERIOD_NS = 4.0;

  // limits of the specification, in cycles
  localparam int INGRESS_LIMIT = 5;
  localparam int EGRESS_LIMIT = 6;
  localparam int CORRECTION_LIMIT = 8;

  // planned counts, so that an added or removed station fails too
  localparam int INGRESS_PLANNED = 4;
  localparam int EGRESS_PLANNED = 5;
  localparam int CORRECTION_PLANNED = 7;

  localparam int TAGGED_WORDS = 240;
  localparam logic [15:0] MARK = 16'hc35a;
  localparam int LANDING_WAIT = 40;
  localparam longint WATCHDOG_CYCLES = 4000;

  // single errors {a, b}: a is read in the first cycle of the window and b late enough
  // to see the fold of a's correction, so each frame issues exactly one correction
  localparam int CASES = 10;
  localparam int CASE_A [CASES] = '{0, 0, 0, 64, 65, 128, 128, 192, 192, 192};
  localparam int CASE_B [CASES] = '{184, 120, 56, 56, 191, 56, 248, 120, 184, 248};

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

  // clocks, cycle n starts with rising edge n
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

  // probes inside the design
  logic [3:0] slice_word_valid;
  logic [255:0] slice_word_data [4];
  logic [3:0] slice_swap;
  logic xbar_swap;
  logic [1:0] decoding_bank [4];
  logic [17:0] syndrome [4][64];

  assign slice_word_valid = {dut.u_slice3.word_valid, dut.u_slice2.word_valid, dut.u_slice1.word_valid, dut.u_slice0.word_valid};
  assign slice_word_data[0] = dut.u_slice0.word_data;
  assign slice_word_data[1] = dut.u_slice1.word_data;
  assign slice_word_data[2] = dut.u_slice2.word_data;
  assign slice_word_data[3] = dut.u_slice3.word_data;
  assign slice_swap = {dut.u_slice3.swap, dut.u_slice2.swap, dut.u_slice1.swap, dut.u_slice0.swap};
  assign xbar_swap = dut.u_xbar.swap;
  assign decoding_bank[0] = dut.u_slice0.decoding_bank;
  assign decoding_bank[1] = dut.u_slice1.decoding_bank;
  assign decoding_bank[2] = dut.u_slice2.decoding_bank;
  assign decoding_bank[3] = dut.u_slice3.decoding_bank;

  for (genvar c = 0; c < 64; c++) begin : g_probe
    assign syndrome[0][c] = dut.u_slice0.u_syndromes.g_decoding[c].value;
    assign syndrome[1][c] = dut.u_slice1.u_syndromes.g_decoding[c].value;
    assign syndrome[2][c] = dut.u_slice2.u_syndromes.g_decoding[c].value;
    assign syndrome[3][c] = dut.u_slice3.u_syndromes.g_decoding[c].value;
  end

  function automatic logic bank_bit(int slice, int bank, int word, int bit_index);
    case (slice * 3 + bank)
      0: return dut.u_slice0.u_banks.g_bank[0].u_sram.u_macro.memory[word][bit_index];
      1: return dut.u_slice0.u_banks.g_bank[1].u_sram.u_macro.memory[word][bit_index];
      2: return dut.u_slice0.u_banks.g_bank[2].u_sram.u_macro.memory[word][bit_index];
      3: return dut.u_slice1.u_banks.g_bank[0].u_sram.u_macro.memory[word][bit_index];
      4: return dut.u_slice1.u_banks.g_bank[1].u_sram.u_macro.memory[word][bit_index];
      5: return dut.u_slice1.u_banks.g_bank[2].u_sram.u_macro.memory[word][bit_index];
      6: return dut.u_slice2.u_banks.g_bank[0].u_sram.u_macro.memory[word][bit_index];
      7: return dut.u_slice2.u_banks.g_bank[1].u_sram.u_macro.memory[word][bit_index];
      8: return dut.u_slice2.u_banks.g_bank[2].u_sram.u_macro.memory[word][bit_index];
      9: return dut.u_slice3.u_banks.g_bank[0].u_sram.u_macro.memory[word][bit_index];
      10: return dut.u_slice3.u_banks.g_bank[1].u_sram.u_macro.memory[word][bit_index];
      default: return dut.u_slice3.u_banks.g_bank[2].u_sram.u_macro.memory[word][bit_index];
    endcase
  endfunction

  // syndrome of a single bit, {alpha^3x, alpha^x} over x^9 + x^4 + 1
  function automatic logic [8:0] alpha_power(int exponent);
    logic [8:0] value;
    value = 9'd1;
    for (int i = 0; i < exponent % 511; i++)
      value = {value[7:0], 1'b0} ^ (value[8] ? 9'h011 : 9'h000);
    return value;
  endfunction

  function automatic logic [17:0] single_bit_syndrome(int position);
    return {alpha_power(3 * position), alpha_power(position)};
  endfunction

  // word and position that carry element {a, b}
  function automatic void element_location(int a, int b, output int word, output int position);
    int fold_a;
    int fold_b;
    fold_a = a < 128 ? a : 255 - a;
    fold_b = b < 128 ? b : 255 - b;
    if (fold_a == fold_b) begin
      word = fold_a;
      position = fold_a;
    end else if ((a < 128) == (b < 128)) begin
      word = fold_a < fold_b ? fold_a : fold_b;
      position = fold_a < fold_b ? b : a;
    end else begin
      word = fold_a > fold_b ? fold_a : fold_b;
      position = fold_a < fold_b ? a : b;
    end
  endfunction

  // ingress and egress records, by the serial number in bits 15:0 of every lane
  logic [255:0] sent [TAGGED_WORDS];
  longint sampled_at [TAGGED_WORDS];
  longint arrived_at [TAGGED_WORDS][4];
  longint returned_at [TAGGED_WORDS][4];
  longint left_at [TAGGED_WORDS][4];
  int ingress_faults;
  int egress_faults;
  int swap_faults;
  int swaps_seen;

  function automatic logic [255:0] tagged_word(int serial);
    logic [255:0] value;
    for (int lane = 0; lane < 4; lane++)
      value[64*lane +: 64] = {MARK, 32'($urandom), 16'(serial)};
    return value;
  endfunction

  function automatic int lane_serial(logic [63:0] lane_value);
    if (lane_value[63:48] !== MARK || lane_value[15:0] >= 16'(TAGGED_WORDS))
      return -1;
    return int'(lane_value[15:0]);
  endfunction

  // corrections, each followed from its cor_ register to both folds and its flip
  typedef struct {
    int slice;
    int lane;
    int x;
    int y;
    longint issued;
    longint fold_x;
    longint fold_y;
    longint flipped;
    int bank;
    int word;
    int bit_index;
    logic original;
  } correction_t;

  correction_t corrections [$];
  int correction_faults;
  logic [17:0] previous [4][64];

  always @(negedge clk) begin
    if (rst_n === 1'b1) begin
      watch_ingress();
      watch_egress();
      watch_swaps();
      watch_corrections();
    end
    previous = syndrome;
  end

  task automatic watch_ingress();
    for (int s = 0; s < 4; s++) begin
      int serial;
      serial = lane_serial(slice_word_data[s][63:0]);
      if (serial < 0 || slice_word_data[s] !== sent[serial] || arrived_at[serial][s] >= 0)
        continue;
      if (slice_word_valid[s] !== 1'b1) begin
        ingress_faults++;
        $display("ingress: word %0d is in slice %0d's input register without ing_valid", serial, s);
      end
      arrived_at[serial][s] = cycle;
    end
  endtask

  task automatic watch_egress();
    for (int s = 0; s < 4; s++) begin
      int serial;
      logic [63:0] lane_value;
      lane_value = dut.egr_data[s];
      serial = lane_serial(lane_value);
      if (serial >= 0 && lane_value === sent[serial][64*s +: 64] && returned_at[serial][s] < 0)
        returned_at[serial][s] = cycle;
      lane_value = out_data[64*s +: 64];
      serial = lane_serial(lane_value);
      if (out_valid === 1'b1 && serial >= 0 && lane_value === sent[serial][64*s +: 64] && left_at[serial][s] < 0)
        left_at[serial][s] = cycle;
    end
  endtask

  // the window events must reach the four slices and the crossbar in the same cycle
  task automatic watch_swaps();
    if (xbar_swap === 1'b1 || slice_swap !== 4'b0000) begin
      swaps_seen++;
      if (xbar_swap !== 1'b1 || slice_swap !== 4'b1111) begin
        swap_faults++;
        $display("ingress: cycle %0d swap in slices %b and crossbar %b", cycle, slice_swap, xbar_swap);
      end
    end
  endtask

  task automatic watch_corrections();
    for (int s = 0; s < 4; s++)
      for (int d = 0; d < DECODERS; d++)
        if (dut.cor_valid[s][d] === 1'b1) begin
          correction_t entry;
          int position;
          entry.slice = s;
          entry.lane = DECODERS * s + d;
          entry.x = int'(dut.cor_component[s][8*d +: 8]);
          entry.y = int'(dut.cor_position[s][8*d +: 8]);
          entry.issued = cycle;
          entry.fold_x = -1;
          entry.fold_y = -1;
          entry.flipped = -1;
          element_location(entry.x, entry.y, entry.word, position);
          entry.bank = position / 64;
          entry.bit_index = position % 64;
          entry.original = bank_bit(entry.bank, decoding_bank[entry.bank], entry.word, entry.bit_index);
          corrections.push_back(entry);
        end

    foreach (corrections[n]) begin
      correction_t entry;
      logic [17:0] change;
      entry = corrections[n];
      if (cycle <= entry.issued || cycle > entry.issued + LANDING_WAIT)
        continue;
      change = syndrome[entry.x / 64][entry.x % 64] ^ previous[entry.x / 64][entry.x % 64];
      if (entry.fold_x < 0 && change == single_bit_syndrome(entry.y))
        entry.fold_x = cycle;
      change = syndrome[entry.y / 64][entry.y % 64] ^ previous[entry.y / 64][entry.y % 64];
      if (entry.fold_y < 0 && change == single_bit_syndrome(entry.x))
        entry.fold_y = cycle;
      if (entry.flipped < 0 && bank_bit(entry.bank, decoding_bank[entry.bank], entry.word, entry.bit_index) !== entry.original)
        entry.flipped = cycle;
      corrections[n] = entry;
    end
  endtask

  // stimulus, driven after the falling edge and sampled at the next rising edge
  task automatic drive(bit valid, bit sof, logic [255:0] data, output longint sample);
    @(negedge clk);
    in_valid = valid;
    in_sof = sof;
    in_data = data;
    sample = cycle + 1;
  endtask

  task automatic send_error_frame(int a, int b);
    int word;
    int position;
    longint sample;
    element_location(a, b, word, position);
    for (int w = 0; w < 128; w++) begin
      logic [255:0] data;
      data = '0;
      if (w == word)
        data[position] = 1'b1;
      drive(1'b1, w == 0, data, sample);
    end
  endtask

  task automatic send_tagged_words();
    int serial;
    longint sample;
    serial = 0;
    while (serial < TAGGED_WORDS) begin
      if (serial % 17 == 5)
        drive(1'b0, 1'b0, '0, sample);
      sent[serial] = tagged_word(serial);
      drive(1'b1, 1'b0, sent[serial], sample);
      sampled_at[serial] = sample;
      serial++;
    end
    drive(1'b0, 1'b0, '0, sample);
  endtask

  // results
  int worst_ingress;
  int worst_egress;
  int worst_correction;
  int failures;

  function automatic void judge(string bus, int worst, int planned, int limit, int faults);
    if (faults == 0 && worst == planned && worst <= limit)
      $display("PASS %s: %0d cycles (planned %0d, limit %0d)", bus, worst, planned, limit);
    else begin
      failures++;
      $display("FAIL %s: %0d cycles (planned %0d, limit %0d), %0d faults", bus, worst, planned, limit, faults);
    end
  endfunction

  task automatic report_ingress();
    int equal;
    int first;
    worst_ingress = -1;
    equal = 1;
    first = -1;
    for (int s = 0; s < 4; s++) begin
      int low;
      int high;
      int missing;
      low = 1 << 30;
      high = -1;
      missing = 0;
      for (int n = 0; n < TAGGED_WORDS; n++)
        if (arrived_at[n][s] < 0)
          missing++;
        else begin
          int count;
          count = int'(arrived_at[n][s] - sampled_at[n]);
          low = count < low ? count : low;
          high = count > high ? count : high;
        end
      if (missing > 0) begin
        ingress_faults += missing;
        $display("ingress: %0d words never reached slice %0d", missing, s);
      end
      if (first < 0)
        first = low;
      if (low != high || low != first)
        equal = 0;
      $display("ingress  slice %0d  %0d to %0d cycles from in_* to the ing_ input register, %0d words", s, low, high,
               TAGGED_WORDS - missing);
      worst_ingress = high > worst_ingress ? high : worst_ingress;
    end
    if (!equal) begin
      ingress_faults++;
      $display("ingress: the slices are not all reached after the same number of cycles");
    end
    $display("ingress  window events reached the four slices and the crossbar together in %0d of %0d cycles",
             swaps_seen - swap_faults, swaps_seen);
    if (swaps_seen == 0) begin
      swap_faults++;
      $display("ingress: no swap reached the partitions");
    end
    judge("ingress stations", worst_ingress, INGRESS_PLANNED, INGRESS_LIMIT, ingress_faults + swap_faults);
  endtask

  // The framer samples the out register one edge after it is loaded, so that edge is counted.
  task automatic report_egress();
    worst_egress = -1;
    for (int s = 0; s < 4; s++) begin
      int low;
      int high;
      int missing;
      int latency;
      low = 1 << 30;
      high = -1;
      missing = 0;
      latency = -1;
      for (int n = 0; n < TAGGED_WORDS; n++)
        if (returned_at[n][s] < 0 || left_at[n][s] < 0)
          missing++;
        else begin
          int count;
          count = int'(left_at[n][s] - returned_at[n][s]) + 1;
          low = count < low ? count : low;
          high = count > high ? count : high;
          if (latency >= 0 && latency != int'(left_at[n][s] + 1 - sampled_at[n])) begin
            egress_faults++;
            $display("egress: word %0d through slice %0d left after %0d cycles, earlier words after %0d", n, s,
                     left_at[n][s] + 1 - sampled_at[n], latency);
          end
          latency = int'(left_at[n][s] + 1 - sampled_at[n]);
        end
      if (missing > 0) begin
        egress_faults += missing;
        $display("egress: %0d words never went from slice %0d to out_data", missing, s);
      end
      $display("egress   slice %0d  %0d stations from egr_data to the out register, %0d to %0d cycles to the framer's edge, word latency %0d",
               s, high - 1, low, high, latency);
      worst_egress = high > worst_egress ? high : worst_egress;
    end
    judge("egress stations", worst_egress, EGRESS_PLANNED, EGRESS_LIMIT, egress_faults);
  endtask

  task automatic report_corrections();
    worst_correction = -1;
    if (corrections.size() != CASES) begin
      correction_faults++;
      $display("corrections: %0d issued for %0d single-error frames, so some were contended or missing",
               corrections.size(), CASES);
    end
    foreach (corrections[n]) begin
      correction_t entry;
      int count;
      entry = corrections[n];
      if (entry.fold_x < 0 || entry.fold_y < 0 || entry.flipped < 0) begin
        correction_faults++;
        $display("correction slice %0d lane %0d (%0d, %0d) bank %0d: did not land within %0d cycles (folds %0d %0d, flip %0d)",
                 entry.slice, entry.lane, entry.x, entry.y, entry.bank, LANDING_WAIT,
                 entry.fold_x, entry.fold_y, entry.flipped);
        continue;
      end
      count = int'(entry.fold_x - entry.issued);
      count = int'(entry.fold_y - entry.issued) > count ? int'(entry.fold_y - entry.issued) : count;
      count = int'(entry.flipped - entry.issued) > count ? int'(entry.flipped - entry.issued) : count;
      $display("correction slice %0d lane %0d (%0d, %0d) bank %0d: S_x +%0d, S_y +%0d, bank +%0d, %0d cycles",
               entry.slice, entry.lane, entry.x, entry.y, entry.bank, entry.fold_x - entry.issued,
               entry.fold_y - entry.issued, entry.flipped - entry.issued, count);
      worst_correction = count > worst_correction ? count : worst_correction;
    end
    judge("correction path", worst_correction, CORRECTION_PLANNED, CORRECTION_LIMIT, correction_faults);
  endtask

  // watchdog
  initial begin
    wait (cycle >= WATCHDOG_CYCLES);
    $display("FAIL bus bench: watchdog at cycle %0d", cycle);
    $fatal(1, "watchdog");
  end

  initial begin
    longint sample;
    for (int n = 0; n < TAGGED_WORDS; n++) begin
      sampled_at[n] = -1;
      for (int s = 0; s < 4; s++) begin
        arrived_at[n][s] = -1;
        returned_at[n][s] = -1;
        left_at[n][s] = -1;
      end
    end
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    in_valid = 1'b0;
    in_sof = 1'b0;
    in_data = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    repeat (12) @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (60) @(negedge clk);

    for (int n = 0; n < CASES; n++)
      send_error_frame(CASE_A[n], CASE_B[n]);
    send_tagged_words();
    repeat (300) drive(1'b0, 1'b0, '0, sample);

    report_ingress();
    report_egress();
    report_corrections();
    if (failures == 0) begin
      $display("PASS bus bench: ingress %0d, egress %0d, corrections %0d cycles", worst_ingress, worst_egress, worst_correction);
      $finish;
    end else begin
      $display("FAIL bus bench: %0d of 3 buses", failures);
      $fatal(1, "bus bench failed");
    end
  end

endmodule
