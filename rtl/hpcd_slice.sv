module hpcd_slice #(
  parameter int DECODERS = hpcd_pkg::DECODERS,
  parameter int FOLD_PORTS = hpcd_pkg::FOLD_PORTS,
  parameter int CREDITS = hpcd_pkg::CREDITS,
  parameter int SCAN_CHAINS = hpcd_pkg::SLICE_SCAN_CHAINS
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [1:0]              slice_id,
  input  logic                    scan_en,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out,
  input  logic                    ing_valid,
  input  logic [255:0]            ing_data,
  input  logic [6:0]              ing_addr,
  input  logic [1:0]              ing_bank,
  input  logic                    ing_restart,
  input  logic                    ing_swap,
  input  logic                    ing_decode,
  input  logic [2:0]              ing_pass_limit,
  input  logic [1:0]              ing_swap_bank,
  input  logic                    ing_stop,
  input  logic                    ing_quiet,
  input  logic                    ing_discard,
  input  logic                    ing_capture,
  input  logic                    ing_read,
  input  logic [6:0]              ing_read_addr,
  input  logic [1:0]              ing_read_bank,
  output logic [63:0]             egr_data,
  output logic [DECODERS-1:0]     cor_valid,
  output logic [8*DECODERS-1:0]   cor_component,
  output logic [8*DECODERS-1:0]   cor_position,
  output logic [7*DECODERS-1:0]   cor_time,
  input  logic [DECODERS-1:0]     cor_credit,
  input  logic [FOLD_PORTS-1:0]   fold_valid,
  input  logic [6*FOLD_PORTS-1:0] fold_component,
  input  logic [8*FOLD_PORTS-1:0] fold_position,
  input  logic                    flip_valid,
  input  logic [6:0]              flip_addr,
  input  logic [5:0]              flip_bit,
  output logic                    stat_nonzero,
  output logic                    stat_zero,
  output logic [3:0]              stat_passes,
  output logic [7:0]              stat_holds
);

  localparam int LIST_BITS = $clog2((64 + DECODERS - 1) / DECODERS);

  logic                    reset_n;
  logic                    word_valid;
  logic [255:0]            word_data;
  logic [6:0]              word_addr;
  logic [1:0]              word_bank;
  logic                    word_restart;
  logic                    swap;
  logic                    decode;
  logic [2:0]              pass_limit;
  logic [1:0]              swap_bank;
  logic                    stop;
  logic                    quiet;
  logic                    discard;
  logic                    capture;
  logic                    unload;
  logic [6:0]              unload_addr;
  logic [1:0]              unload_bank;
  logic [DECODERS-1:0]     credit;
  logic [FOLD_PORTS-1:0]   fold_valid_in;
  logic [6*FOLD_PORTS-1:0] fold_component_in;
  logic [8*FOLD_PORTS-1:0] fold_position_in;
  logic                    flip_valid_in;
  logic [6:0]              flip_addr_in;
  logic [5:0]              flip_bit_in;

  logic                    stage_valid;
  logic [63:0]             stage_data;
  logic [6:0]              stage_addr;
  logic [1:0]              stage_bank;
  logic                    load_enable;
  logic                    load_restart;
  logic [64*18-1:0]        load_terms;

  logic [DECODERS-1:0]     read;
  logic [LIST_BITS*DECODERS-1:0] read_position;
  logic [6*DECODERS-1:0]   read_component;
  logic [18*DECODERS-1:0]  read_syndrome;
  logic [6:0]              window_time;
  logic [DECODERS-1:0]     advance;
  logic [DECODERS-1:0]     held;
  logic [DECODERS-1:0]     lane_busy;
  logic                    nonzero;

  logic [1:0]              decoding_bank;
  logic                    decoding_loaded;
  logic                    flip_read;
  logic [1:0]              flip_read_bank;
  logic [6:0]              flip_read_addr;
  logic                    flip_write;
  logic [1:0]              flip_write_bank;
  logic [6:0]              flip_write_addr;
  logic [63:0]             flip_write_mask;
  logic                    flip_busy;
  logic                    busy;
  logic                    flag_loaded;

  logic                    unused_scan_in;

  // chains are stitched after placement
  assign scan_out = '0;
  assign unused_scan_in = ^scan_in;

  // port registers
  // The reset input is registered like every other input, so the slice leaves reset one edge after its pin.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
      word_restart <= 1'b0;
      swap <= 1'b0;
      stop <= 1'b0;
      quiet <= 1'b0;
      discard <= 1'b0;
      capture <= 1'b0;
      unload <= 1'b0;
      credit <= '0;
      fold_valid_in <= '0;
      flip_valid_in <= 1'b0;
    end else begin
      word_valid <= ing_valid;
      word_restart <= ing_restart;
      swap <= ing_swap;
      stop <= ing_stop;
      quiet <= ing_quiet;
      discard <= ing_discard;
      capture <= ing_capture;
      unload <= ing_read;
      credit <= cor_credit;
      fold_valid_in <= fold_valid;
      flip_valid_in <= flip_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_data <= ing_data;
    word_addr <= ing_addr;
    word_bank <= ing_bank;
    decode <= ing_decode;
    pass_limit <= ing_pass_limit;
    swap_bank <= ing_swap_bank;
    unload_addr <= ing_read_addr;
    unload_bank <= ing_read_bank;
    fold_component_in <= fold_component;
    fold_position_in <= fold_position;
    flip_addr_in <= flip_addr;
    flip_bit_in <= flip_bit;
  end

  // ingress folds
  hpcd_slice_fold u_fold (
    .clk(clk),
    .rst_n(reset_n),
    .slice_id(slice_id),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_addr(word_addr),
    .word_bank(word_bank),
    .word_restart(word_restart),
    .stage_valid(stage_valid),
    .stage_data(stage_data),
    .stage_addr(stage_addr),
    .stage_bank(stage_bank),
    .load_enable(load_enable),
    .load_restart(load_restart),
    .load_terms(load_terms)
  );

  // syndrome sets
  hpcd_slice_syndromes #(
    .DECODERS(DECODERS),
    .FOLD_PORTS(FOLD_PORTS)
  ) u_syndromes (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .load_enable(load_enable),
    .load_restart(load_restart),
    .load_terms(load_terms),
    .swap(swap),
    .capture(capture),
    .fold_valid(fold_valid_in),
    .fold_component(fold_component_in),
    .fold_position(fold_position_in),
    .read_position(read_position),
    .read_syndrome(read_syndrome),
    .nonzero(nonzero),
    .stat_nonzero(stat_nonzero)
  );

  // component schedule
  hpcd_slice_schedule #(
    .DECODERS(DECODERS)
  ) u_schedule (
    .clk(clk),
    .rst_n(reset_n),
    .swap(swap),
    .decode(decode),
    .pass_limit(pass_limit),
    .stop(stop),
    .quiet(quiet),
    .discard(discard),
    .capture(capture),
    .advance(advance),
    .held(held),
    .read(read),
    .read_position(read_position),
    .read_component(read_component),
    .window_time(window_time),
    .stat_passes(stat_passes),
    .stat_holds(stat_holds)
  );

  // decoders and their correction lanes
  for (genvar d = 0; d < DECODERS; d++) begin : g_decoder
    logic       result_valid;
    logic [7:0] result_component;
    logic [6:0] result_time;
    logic [1:0] result_count;
    logic [7:0] result_position0;
    logic [7:0] result_position1;
    logic       unused_nonzero;

    hpcd_decoder u_decoder (
      .clk(clk),
      .rst_n(reset_n),
      .advance(advance[d]),
      .flush(discard),
      .in_valid(read[d]),
      .in_component({slice_id, read_component[d*6 +: 6]}),
      .in_syndrome(read_syndrome[d*18 +: 18]),
      .in_time(window_time),
      .out_valid(result_valid),
      .out_component(result_component),
      .out_time(result_time),
      .out_count(result_count),
      .out_position0(result_position0),
      .out_position1(result_position1),
      .out_nonzero(unused_nonzero)
    );

    hpcd_slice_lane #(
      .CREDITS(CREDITS)
    ) u_lane (
      .clk(clk),
      .rst_n(reset_n),
      .swap(swap),
      .discard(discard),
      .credit(credit[d]),
      .read_nonzero(read[d] && (read_syndrome[d*18 +: 18] != 18'd0)),
      .result_valid(result_valid),
      .result_component(result_component),
      .result_time(result_time),
      .result_count(result_count),
      .result_position0(result_position0),
      .result_position1(result_position1),
      .advance(advance[d]),
      .held(held[d]),
      .busy(lane_busy[d]),
      .cor_valid(cor_valid[d]),
      .cor_component(cor_component[d*8 +: 8]),
      .cor_position(cor_position[d*8 +: 8]),
      .cor_time(cor_time[d*7 +: 7])
    );
  end

  // decoding bank, kept for the window
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decoding_bank <= '0;
      decoding_loaded <= 1'b0;
    end else if (swap) begin
      decoding_bank <= swap_bank;
      decoding_loaded <= 1'b1;
    end
  end

  // bit flips
  hpcd_slice_flip u_flip (
    .clk(clk),
    .rst_n(reset_n),
    .bank(decoding_bank),
    .flip_valid(flip_valid_in),
    .flip_addr(flip_addr_in),
    .flip_bit(flip_bit_in),
    .read(flip_read),
    .read_bank(flip_read_bank),
    .read_addr(flip_read_addr),
    .write(flip_write),
    .write_bank(flip_write_bank),
    .write_addr(flip_write_addr),
    .write_mask(flip_write_mask),
    .busy(flip_busy)
  );

  // word store
  hpcd_slice_banks u_banks (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .store_valid(stage_valid),
    .store_data(stage_data),
    .store_addr(stage_addr),
    .store_bank(stage_bank),
    .flip_read(flip_read),
    .flip_read_bank(flip_read_bank),
    .flip_read_addr(flip_read_addr),
    .flip_write(flip_write),
    .flip_write_bank(flip_write_bank),
    .flip_write_addr(flip_write_addr),
    .flip_write_mask(flip_write_mask),
    .unload(unload),
    .unload_addr(unload_addr),
    .unload_bank(unload_bank),
    .egr_data(egr_data)
  );

  // idle flag, lined up with the registered syndrome flag
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b1;
      flag_loaded <= 1'b0;
      stat_zero <= 1'b0;
    end else begin
      busy <= (|lane_busy) || (|fold_valid_in) || flip_busy;
      flag_loaded <= decoding_loaded;
      stat_zero <= flag_loaded && !nonzero && !busy;
    end
  end

endmodule
