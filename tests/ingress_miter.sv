module hpcd_ingress_miter (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic in_sof,
  input  logic [255:0] in_data,
  input  logic [6:0] load_addr,
  input  logic [1:0] load_bank,
  input  logic restart,
  input  logic swap,
  input  logic decode,
  input  logic [2:0] pass_limit,
  input  logic [1:0] swap_bank,
  input  logic stop,
  input  logic quiet,
  input  logic discard,
  input  logic flush,
  input  logic capture,
  input  logic read,
  input  logic [6:0] read_addr,
  input  logic [1:0] read_bank
);

  logic old_word_valid;
  logic old_word_sof;
  logic [3:0] old_ing_valid;
  logic [3:0][255:0] old_ing_data;
  logic [3:0][6:0] old_ing_addr;
  logic [3:0][1:0] old_ing_bank;
  logic [3:0] old_ing_restart;
  logic [3:0] old_ing_swap;
  logic [3:0] old_ing_decode;
  logic [3:0][2:0] old_ing_pass_limit;
  logic [3:0][1:0] old_ing_swap_bank;
  logic [3:0] old_ing_stop;
  logic [3:0] old_ing_quiet;
  logic [3:0] old_ing_discard;
  logic [3:0] old_ing_capture;
  logic [3:0] old_ing_read;
  logic [3:0][6:0] old_ing_read_addr;
  logic [3:0][1:0] old_ing_read_bank;
  logic old_xbar_ing_swap;
  logic old_xbar_ing_flush;

  logic new_word_valid;
  logic new_word_sof;
  logic [3:0] new_ing_valid;
  logic [3:0][255:0] new_ing_data;
  logic [3:0][6:0] new_ing_addr;
  logic [3:0][1:0] new_ing_bank;
  logic [3:0] new_ing_restart;
  logic [3:0] new_ing_swap;
  logic [3:0] new_ing_decode;
  logic [3:0][2:0] new_ing_pass_limit;
  logic [3:0][1:0] new_ing_swap_bank;
  logic [3:0] new_ing_stop;
  logic [3:0] new_ing_quiet;
  logic [3:0] new_ing_discard;
  logic [3:0] new_ing_capture;
  logic [3:0] new_ing_read;
  logic [3:0][6:0] new_ing_read_addr;
  logic [3:0][1:0] new_ing_read_bank;
  logic new_xbar_ing_swap;
  logic new_xbar_ing_flush;

  logic [2:0] cycles = '0;

  hpcd_ingress_r13 u_old (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_sof(in_sof),
    .in_data(in_data),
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
    .word_valid(old_word_valid),
    .word_sof(old_word_sof),
    .ing_valid(old_ing_valid),
    .ing_data(old_ing_data),
    .ing_addr(old_ing_addr),
    .ing_bank(old_ing_bank),
    .ing_restart(old_ing_restart),
    .ing_swap(old_ing_swap),
    .ing_decode(old_ing_decode),
    .ing_pass_limit(old_ing_pass_limit),
    .ing_swap_bank(old_ing_swap_bank),
    .ing_stop(old_ing_stop),
    .ing_quiet(old_ing_quiet),
    .ing_discard(old_ing_discard),
    .ing_capture(old_ing_capture),
    .ing_read(old_ing_read),
    .ing_read_addr(old_ing_read_addr),
    .ing_read_bank(old_ing_read_bank),
    .xbar_ing_swap(old_xbar_ing_swap),
    .xbar_ing_flush(old_xbar_ing_flush)
  );

  hpcd_ingress u_new (
    .clk(clk),
    .rst_n(rst_n),
    .station_rst_n(rst_n),
    .port_rst_n({5{rst_n}}),
    .in_valid(in_valid),
    .in_sof(in_sof),
    .in_data(in_data),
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
    .word_valid(new_word_valid),
    .word_sof(new_word_sof),
    .ing_valid(new_ing_valid),
    .ing_data(new_ing_data),
    .ing_addr(new_ing_addr),
    .ing_bank(new_ing_bank),
    .ing_restart(new_ing_restart),
    .ing_swap(new_ing_swap),
    .ing_decode(new_ing_decode),
    .ing_pass_limit(new_ing_pass_limit),
    .ing_swap_bank(new_ing_swap_bank),
    .ing_stop(new_ing_stop),
    .ing_quiet(new_ing_quiet),
    .ing_discard(new_ing_discard),
    .ing_capture(new_ing_capture),
    .ing_read(new_ing_read),
    .ing_read_addr(new_ing_read_addr),
    .ing_read_bank(new_ing_read_bank),
    .xbar_ing_swap(new_xbar_ing_swap),
    .xbar_ing_flush(new_xbar_ing_flush)
  );

  // The comparison begins once four edges have filled every station from any state.
  always_ff @(posedge clk) begin
    if (cycles != 3'd4)
      cycles <= cycles + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (cycles == 3'd4) begin
      assert (new_word_valid == old_word_valid);
      assert (new_word_sof == old_word_sof);
      assert (new_ing_valid == old_ing_valid);
      assert (new_ing_data == old_ing_data);
      assert (new_ing_addr == old_ing_addr);
      assert (u_new.first_data == u_old.first_data);
      assert (u_new.second_data == u_old.second_data);
      assert (new_ing_bank == old_ing_bank);
      assert (new_ing_restart == old_ing_restart);
      assert (new_ing_swap == old_ing_swap);
      assert (new_ing_decode == old_ing_decode);
      assert (new_ing_pass_limit == old_ing_pass_limit);
      assert (new_ing_swap_bank == old_ing_swap_bank);
      assert (new_ing_stop == old_ing_stop);
      assert (new_ing_quiet == old_ing_quiet);
      assert (new_ing_discard == old_ing_discard);
      assert (new_ing_capture == old_ing_capture);
      assert (new_ing_read == old_ing_read);
      assert (new_ing_read_addr == old_ing_read_addr);
      assert (new_ing_read_bank == old_ing_read_bank);
      assert (new_xbar_ing_swap == old_xbar_ing_swap);
      assert (new_xbar_ing_flush == old_xbar_ing_flush);
    end
  end

endmodule
