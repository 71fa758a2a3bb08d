module hpcd_top
  import hpcd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic         in_sof,
  input  logic [255:0] in_data,

  output logic         out_valid,
  output logic         out_sof,
  output logic         out_uncorrectable,
  output logic [255:0] out_data,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  localparam int D = DECODERS;
  localparam int F = FOLD_PORTS;

  // resets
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

  hpcd_reset_control u_reset_control (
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

  // ingress and frame scheduler
  logic       word_valid;
  logic       word_sof;
  logic       read_valid;
  logic [6:0] load_addr;
  logic [1:0] load_bank;
  logic       restart;
  logic       swap;
  logic       decode;
  logic [2:0] pass_limit;
  logic [1:0] swap_bank;
  logic       stop;
  logic       quiet;
  logic       discard;
  logic       flush;
  logic       capture;
  logic       read;
  logic [6:0] read_addr;
  logic [1:0] read_bank;
  logic       return_start;
  logic       return_whole;
  logic       capture_done;
  logic       capture_decoded;
  logic [4:0] core_config;

  logic [3:0]        ing_valid;
  logic [3:0][255:0] ing_data;
  logic [3:0][6:0]   ing_addr;
  logic [3:0][1:0]   ing_bank;
  logic [3:0]        ing_restart;
  logic [3:0]        ing_swap;
  logic [3:0]        ing_decode;
  logic [3:0][2:0]   ing_pass_limit;
  logic [3:0][1:0]   ing_swap_bank;
  logic [3:0]        ing_stop;
  logic [3:0]        ing_quiet;
  logic [3:0]        ing_discard;
  logic [3:0]        ing_capture;
  logic [3:0]        ing_read;
  logic [3:0][6:0]   ing_read_addr;
  logic [3:0][1:0]   ing_read_bank;
  logic              xbar_ing_swap;
  logic              xbar_ing_flush;

  // partition outputs
  logic [3:0][63:0]  egr_data;
  logic [3:0]        stat_nonzero;
  logic [3:0]        stat_zero;
  // only slice 0's pass count is reported
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][3:0]   stat_passes;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][7:0]   stat_holds;
  logic [2:0]        stat_accepted;
  logic              stat_busy;

  // slice to crossbar
  logic [3:0][D-1:0]   cor_valid;
  logic [3:0][8*D-1:0] cor_component;
  logic [3:0][8*D-1:0] cor_position;
  logic [3:0][7*D-1:0] cor_time;
  logic [3:0][D-1:0]   cor_credit;
  logic [3:0][F-1:0]   fold_valid;
  logic [3:0][6*F-1:0] fold_component;
  logic [3:0][8*F-1:0] fold_position;
  logic [3:0]          flip_valid;
  logic [3:0][6:0]     flip_addr;
  logic [3:0][5:0]     flip_bit;

  hpcd_ingress u_ingress (
    .clk(clk),
    .rst_n(ingress_rst_n),
    .station_rst_n(ingress_station_rst_n),
    .port_rst_n(ingress_port_rst_n),
    .in_valid(in_valid),
    .in_sof(in_sof),
    .in_data(in_data),
    .word_valid(word_valid),
    .word_sof(word_sof),
    .load_addr(load_addr),
    .load_bank(load_bank),
    .restart(restart),
    .swap(swap),
    .decode(decode),
    .pass_limit(pass_limit),
    .swap_bank(swap_bank),
    .stop(stop),
    .quiet(quiet),
    .discard(discard),
    .flush(flush),
    .capture(capture),
    .read(read),
    .read_addr(read_addr),
    .read_bank(read_bank),
    .ing_valid(ing_valid),
    .ing_data(ing_data),
    .ing_addr(ing_addr),
    .ing_bank(ing_bank),
    .ing_restart(ing_restart),
    .ing_swap(ing_swap),
    .ing_decode(ing_decode),
    .ing_pass_limit(ing_pass_limit),
    .ing_swap_bank(ing_swap_bank),
    .ing_stop(ing_stop),
    .ing_quiet(ing_quiet),
    .ing_discard(ing_discard),
    .ing_capture(ing_capture),
    .ing_read(ing_read),
    .ing_read_addr(ing_read_addr),
    .ing_read_bank(ing_read_bank),
    .xbar_ing_swap(xbar_ing_swap),
    .xbar_ing_flush(xbar_ing_flush)
  );

  hpcd_scheduler u_scheduler (
    .clk(clk),
    .rst_n(scheduler_rst_n),
    .word_valid(word_valid),
    .word_sof(word_sof),
    .read_valid(read_valid),
    .config_decode(core_config[0]),
    .config_early_stop(core_config[1]),
    .config_pass_limit(core_config[4:2]),
    .stat_zero(stat_zero),
    .stat_busy(stat_busy),
    .load_addr(load_addr),
    .load_bank(load_bank),
    .restart(restart),
    .swap(swap),
    .decode(decode),
    .pass_limit(pass_limit),
    .swap_bank(swap_bank),
    .stop(stop),
    .quiet(quiet),
    .discard(discard),
    .flush(flush),
    .capture(capture),
    .read(read),
    .read_addr(read_addr),
    .read_bank(read_bank),
    .return_start(return_start),
    .return_whole(return_whole),
    .capture_done(capture_done),
    .capture_decoded(capture_decoded)
  );

  // egress and counters
  logic        frame_returned;
  logic        frame_flagged;
  logic        counters_send;
  logic [59:0] counters;

  hpcd_egress u_egress (
    .clk(clk),
    .line_rst_n(egress_line_rst_n),
    .flag_rst_n(egress_flag_rst_n),
    .station_rst_n(egress_station_rst_n),
    .word_valid(word_valid),
    .word_sof(word_sof),
    .read_valid(read_valid),
    .egr_data(egr_data),
    .stat_nonzero(stat_nonzero),
    .return_start(return_start),
    .return_whole(return_whole),
    .out_valid(out_valid),
    .out_sof(out_sof),
    .out_uncorrectable(out_uncorrectable),
    .out_data(out_data),
    .frame_returned(frame_returned),
    .frame_flagged(frame_flagged)
  );

  hpcd_counters u_counters (
    .clk(clk),
    .rst_n(counters_rst_n),
    .frame_returned(frame_returned),
    .frame_flagged(frame_flagged),
    .capture_done(capture_done),
    .capture_decoded(capture_decoded),
    .core_ready(core_ready),
    .stat_accepted(stat_accepted),
    .stat_passes(stat_passes[0]),
    .stat_holds(stat_holds),
    .counters_send(counters_send),
    .counters(counters)
  );

  // register ring
  logic        ring_core_ready_rise;
  logic        config_send;
  logic [4:0]  config_value;
  logic [59:0] ring_counters;
  logic        ring_flagged;

  hpcd_ring_node u_ring_node (
    .clk(ring_clk),
    .rst_n(ring_domain_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .counters(ring_counters),
    .core_ready_rise(ring_core_ready_rise),
    .flagged(ring_flagged),
    .config_send(config_send),
    .config_value(config_value)
  );

  hpcd_crossing u_crossing (
    .clk(clk),
    .core_rst_n(crossing_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_domain_rst_n),
    .ring_config_send(config_send),
    .ring_config(config_value),
    .core_config(core_config),
    .core_ready(core_ready),
    .ring_core_ready_rise(ring_core_ready_rise),
    .core_counters_send(counters_send),
    .core_counters(counters),
    .ring_counters(ring_counters),
    .ring_flagged(ring_flagged)
  );

  // slices, chains 4s to 4s+3

  hpcd_slice u_slice0 (
    .clk(clk),
    .rst_n(partition_rst_n[0]),
    .slice_id(2'd0),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .ing_valid(ing_valid[0]),
    .ing_data(ing_data[0]),
    .ing_addr(ing_addr[0]),
    .ing_bank(ing_bank[0]),
    .ing_restart(ing_restart[0]),
    .ing_swap(ing_swap[0]),
    .ing_decode(ing_decode[0]),
    .ing_pass_limit(ing_pass_limit[0]),
    .ing_swap_bank(ing_swap_bank[0]),
    .ing_stop(ing_stop[0]),
    .ing_quiet(ing_quiet[0]),
    .ing_discard(ing_discard[0]),
    .ing_capture(ing_capture[0]),
    .ing_read(ing_read[0]),
    .ing_read_addr(ing_read_addr[0]),
    .ing_read_bank(ing_read_bank[0]),
    .egr_data(egr_data[0]),
    .cor_valid(cor_valid[0]),
    .cor_component(cor_component[0]),
    .cor_position(cor_position[0]),
    .cor_time(cor_time[0]),
    .cor_credit(cor_credit[0]),
    .fold_valid(fold_valid[0]),
    .fold_component(fold_component[0]),
    .fold_position(fold_position[0]),
    .flip_valid(flip_valid[0]),
    .flip_addr(flip_addr[0]),
    .flip_bit(flip_bit[0]),
    .stat_nonzero(stat_nonzero[0]),
    .stat_zero(stat_zero[0]),
    .stat_passes(stat_passes[0]),
    .stat_holds(stat_holds[0])
  );

  hpcd_slice u_slice1 (
    .clk(clk),
    .rst_n(partition_rst_n[1]),
    .slice_id(2'd1),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .ing_valid(ing_valid[1]),
    .ing_data(ing_data[1]),
    .ing_addr(ing_addr[1]),
    .ing_bank(ing_bank[1]),
    .ing_restart(ing_restart[1]),
    .ing_swap(ing_swap[1]),
    .ing_decode(ing_decode[1]),
    .ing_pass_limit(ing_pass_limit[1]),
    .ing_swap_bank(ing_swap_bank[1]),
    .ing_stop(ing_stop[1]),
    .ing_quiet(ing_quiet[1]),
    .ing_discard(ing_discard[1]),
    .ing_capture(ing_capture[1]),
    .ing_read(ing_read[1]),
    .ing_read_addr(ing_read_addr[1]),
    .ing_read_bank(ing_read_bank[1]),
    .egr_data(egr_data[1]),
    .cor_valid(cor_valid[1]),
    .cor_component(cor_component[1]),
    .cor_position(cor_position[1]),
    .cor_time(cor_time[1]),
    .cor_credit(cor_credit[1]),
    .fold_valid(fold_valid[1]),
    .fold_component(fold_component[1]),
    .fold_position(fold_position[1]),
    .flip_valid(flip_valid[1]),
    .flip_addr(flip_addr[1]),
    .flip_bit(flip_bit[1]),
    .stat_nonzero(stat_nonzero[1]),
    .stat_zero(stat_zero[1]),
    .stat_passes(stat_passes[1]),
    .stat_holds(stat_holds[1])
  );

  hpcd_slice u_slice2 (
    .clk(clk),
    .rst_n(partition_rst_n[2]),
    .slice_id(2'd2),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .ing_valid(ing_valid[2]),
    .ing_data(ing_data[2]),
    .ing_addr(ing_addr[2]),
    .ing_bank(ing_bank[2]),
    .ing_restart(ing_restart[2]),
    .ing_swap(ing_swap[2]),
    .ing_decode(ing_decode[2]),
    .ing_pass_limit(ing_pass_limit[2]),
    .ing_swap_bank(ing_swap_bank[2]),
    .ing_stop(ing_stop[2]),
    .ing_quiet(ing_quiet[2]),
    .ing_discard(ing_discard[2]),
    .ing_capture(ing_capture[2]),
    .ing_read(ing_read[2]),
    .ing_read_addr(ing_read_addr[2]),
    .ing_read_bank(ing_read_bank[2]),
    .egr_data(egr_data[2]),
    .cor_valid(cor_valid[2]),
    .cor_component(cor_component[2]),
    .cor_position(cor_position[2]),
    .cor_time(cor_time[2]),
    .cor_credit(cor_credit[2]),
    .fold_valid(fold_valid[2]),
    .fold_component(fold_component[2]),
    .fold_position(fold_position[2]),
    .flip_valid(flip_valid[2]),
    .flip_addr(flip_addr[2]),
    .flip_bit(flip_bit[2]),
    .stat_nonzero(stat_nonzero[2]),
    .stat_zero(stat_zero[2]),
    .stat_passes(stat_passes[2]),
    .stat_holds(stat_holds[2])
  );

  hpcd_slice u_slice3 (
    .clk(clk),
    .rst_n(partition_rst_n[3]),
    .slice_id(2'd3),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .ing_valid(ing_valid[3]),
    .ing_data(ing_data[3]),
    .ing_addr(ing_addr[3]),
    .ing_bank(ing_bank[3]),
    .ing_restart(ing_restart[3]),
    .ing_swap(ing_swap[3]),
    .ing_decode(ing_decode[3]),
    .ing_pass_limit(ing_pass_limit[3]),
    .ing_swap_bank(ing_swap_bank[3]),
    .ing_stop(ing_stop[3]),
    .ing_quiet(ing_quiet[3]),
    .ing_discard(ing_discard[3]),
    .ing_capture(ing_capture[3]),
    .ing_read(ing_read[3]),
    .ing_read_addr(ing_read_addr[3]),
    .ing_read_bank(ing_read_bank[3]),
    .egr_data(egr_data[3]),
    .cor_valid(cor_valid[3]),
    .cor_component(cor_component[3]),
    .cor_position(cor_position[3]),
    .cor_time(cor_time[3]),
    .cor_credit(cor_credit[3]),
    .fold_valid(fold_valid[3]),
    .fold_component(fold_component[3]),
    .fold_position(fold_position[3]),
    .flip_valid(flip_valid[3]),
    .flip_addr(flip_addr[3]),
    .flip_bit(flip_bit[3]),
    .stat_nonzero(stat_nonzero[3]),
    .stat_zero(stat_zero[3]),
    .stat_passes(stat_passes[3]),
    .stat_holds(stat_holds[3])
  );

  // fold crossbar, chains 16 to 19
  hpcd_xbar u_xbar (
    .clk(clk),
    .rst_n(partition_rst_n[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16]),
    .s0_cor_valid(cor_valid[0]),
    .s0_cor_component(cor_component[0]),
    .s0_cor_position(cor_position[0]),
    .s0_cor_time(cor_time[0]),
    .s0_cor_credit(cor_credit[0]),
    .s0_fold_valid(fold_valid[0]),
    .s0_fold_component(fold_component[0]),
    .s0_fold_position(fold_position[0]),
    .s0_flip_valid(flip_valid[0]),
    .s0_flip_addr(flip_addr[0]),
    .s0_flip_bit(flip_bit[0]),
    .s1_cor_valid(cor_valid[1]),
    .s1_cor_component(cor_component[1]),
    .s1_cor_position(cor_position[1]),
    .s1_cor_time(cor_time[1]),
    .s1_cor_credit(cor_credit[1]),
    .s1_fold_valid(fold_valid[1]),
    .s1_fold_component(fold_component[1]),
    .s1_fold_position(fold_position[1]),
    .s1_flip_valid(flip_valid[1]),
    .s1_flip_addr(flip_addr[1]),
    .s1_flip_bit(flip_bit[1]),
    .s2_cor_valid(cor_valid[2]),
    .s2_cor_component(cor_component[2]),
    .s2_cor_position(cor_position[2]),
    .s2_cor_time(cor_time[2]),
    .s2_cor_credit(cor_credit[2]),
    .s2_fold_valid(fold_valid[2]),
    .s2_fold_component(fold_component[2]),
    .s2_fold_position(fold_position[2]),
    .s2_flip_valid(flip_valid[2]),
    .s2_flip_addr(flip_addr[2]),
    .s2_flip_bit(flip_bit[2]),
    .s3_cor_valid(cor_valid[3]),
    .s3_cor_component(cor_component[3]),
    .s3_cor_position(cor_position[3]),
    .s3_cor_time(cor_time[3]),
    .s3_cor_credit(cor_credit[3]),
    .s3_fold_valid(fold_valid[3]),
    .s3_fold_component(fold_component[3]),
    .s3_fold_position(fold_position[3]),
    .s3_flip_valid(flip_valid[3]),
    .s3_flip_addr(flip_addr[3]),
    .s3_flip_bit(flip_bit[3]),
    .ing_swap(xbar_ing_swap),
    .ing_flush(xbar_ing_flush),
    .stat_accepted(stat_accepted),
    .stat_busy(stat_busy)
  );

  // the top's own chains, four on clk and one on ring_clk, are stitched after placement
  assign scan_out[24:20] = '0;

endmodule
