module hpcd_front_miter (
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
  input  logic [1:0] read_bank,
  input  logic [1:0] slice_id
);

  logic [3:0] old_ing_valid;
  logic [3:0][255:0] old_ing_data;
  logic [3:0][6:0] old_ing_addr;
  logic [3:0][1:0] old_ing_bank;
  logic [3:0] old_ing_restart;

  logic [3:0] new_ing_valid;
  logic [3:0][255:0] new_ing_data;
  logic [3:0][6:0] new_ing_addr;
  logic [3:0][1:0] new_ing_bank;
  logic [3:0] new_ing_restart;

  logic             reset_n;
  logic [2:0]       cycles = '0;
  logic [3:0]       reset_history = '0;

  logic             old_word_valid;
  logic             old_word_restart;
  logic [255:0]     old_word_data;
  logic [6:0]       old_word_addr;
  logic [1:0]       old_word_bank;
  logic             old_stage_valid;
  logic [63:0]      old_stage_data;
  logic [6:0]       old_stage_addr;
  logic [1:0]       old_stage_bank;
  logic             old_load_enable;
  logic             old_load_restart;
  logic [64*18-1:0] old_load_terms;

  logic             new_word_valid;
  logic             new_word_restart;
  logic [255:0]     new_word_data;
  logic [6:0]       new_word_addr;
  logic [1:0]       new_word_bank;
  logic             new_stage_valid;
  logic [63:0]      new_stage_data;
  logic [6:0]       new_stage_addr;
  logic [1:0]       new_stage_bank;
  logic             new_load_enable;
  logic             new_load_restart;
  logic [64*18-1:0] new_load_terms;

  hpcd_ingress_r13 u_old_ingress (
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
    .word_valid(),
    .word_sof(),
    .ing_valid(old_ing_valid),
    .ing_data(old_ing_data),
    .ing_addr(old_ing_addr),
    .ing_bank(old_ing_bank),
    .ing_restart(old_ing_restart),
    .ing_swap(),
    .ing_decode(),
    .ing_pass_limit(),
    .ing_swap_bank(),
    .ing_stop(),
    .ing_quiet(),
    .ing_discard(),
    .ing_capture(),
    .ing_read(),
    .ing_read_addr(),
    .ing_read_bank(),
    .xbar_ing_swap(),
    .xbar_ing_flush()
  );

  hpcd_ingress u_new_ingress (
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
    .word_valid(),
    .word_sof(),
    .ing_valid(new_ing_valid),
    .ing_data(new_ing_data),
    .ing_addr(new_ing_addr),
    .ing_bank(new_ing_bank),
    .ing_restart(new_ing_restart),
    .ing_swap(),
    .ing_decode(),
    .ing_pass_limit(),
    .ing_swap_bank(),
    .ing_stop(),
    .ing_quiet(),
    .ing_discard(),
    .ing_capture(),
    .ing_read(),
    .ing_read_addr(),
    .ing_read_bank(),
    .xbar_ing_swap(),
    .xbar_ing_flush()
  );

  // slice 0's input registers, as the slice has them
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      old_word_valid <= 1'b0;
      old_word_restart <= 1'b0;
    end else begin
      old_word_valid <= old_ing_valid[0];
      old_word_restart <= old_ing_restart[0];
    end
  end

  always_ff @(posedge clk) begin
    old_word_data <= old_ing_data[0];
    old_word_addr <= old_ing_addr[0];
    old_word_bank <= old_ing_bank[0];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      new_word_valid <= 1'b0;
      new_word_restart <= 1'b0;
    end else begin
      new_word_valid <= new_ing_valid[0];
      new_word_restart <= new_ing_restart[0];
    end
  end

  always_ff @(posedge clk) begin
    new_word_data <= new_ing_data[0];
    new_word_addr <= new_ing_addr[0];
    new_word_bank <= new_ing_bank[0];
  end

  hpcd_slice_fold_r13 u_old (
    .clk(clk),
    .rst_n(reset_n),
    .slice_id(slice_id),
    .word_valid(old_word_valid),
    .word_data(old_word_data),
    .word_addr(old_word_addr),
    .word_bank(old_word_bank),
    .word_restart(old_word_restart),
    .stage_valid(old_stage_valid),
    .stage_data(old_stage_data),
    .stage_addr(old_stage_addr),
    .stage_bank(old_stage_bank),
    .load_enable(old_load_enable),
    .load_restart(old_load_restart),
    .load_terms(old_load_terms)
  );

  hpcd_slice_fold u_new (
    .clk(clk),
    .rst_n(reset_n),
    .slice_id(slice_id),
    .word_valid(new_word_valid),
    .word_data(new_word_data),
    .next_addr(new_word_addr),
    .word_bank(new_word_bank),
    .word_restart(new_word_restart),
    .stage_valid(new_stage_valid),
    .stage_data(new_stage_data),
    .stage_addr(new_stage_addr),
    .stage_bank(new_stage_bank),
    .load_enable(new_load_enable),
    .load_restart(new_load_restart),
    .load_terms(new_load_terms)
  );

  // The comparison begins once seven edges have filled the ingress, the slice's
  // input registers and the fold stage from any state.
  always_ff @(posedge clk) begin
    if (cycles != 3'd7)
      cycles <= cycles + 3'd1;
    reset_history <= {reset_history[2:0], !rst_n};
  end

  always_ff @(posedge clk) begin
    if (cycles != 3'd0)
      assume (slice_id == $past(slice_id));
  end

  // Data registers without reset may differ only in the cycles after a reset edge
  // in which they hold no valid word.
  always_comb begin
    if (cycles == 3'd7) begin
      assert (new_stage_valid == old_stage_valid);
      assert (new_stage_data == old_stage_data);
      assert (new_load_enable == old_load_enable);
      assert (new_load_restart == old_load_restart);
      assert (new_load_terms == old_load_terms);
      assert (u_new.stage_restart == u_old.stage_restart);
      assert (u_new.stage_row_valid == u_old.stage_row_valid);
      if (old_stage_valid || reset_history == 4'd0) begin
        assert (new_stage_addr == old_stage_addr);
        assert (new_stage_bank == old_stage_bank);
        assert (u_new.stage_row == u_old.stage_row);
        assert (u_new.stage_high == u_old.stage_high);
        assert (u_new.stage_low_syndrome == u_old.stage_low_syndrome);
        assert (u_new.stage_high_syndrome == u_old.stage_high_syndrome);
        assert (u_new.stage_partial == u_old.stage_partial);
      end
    end
  end

endmodule
