module hpcd_fold_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   slice_id,
  input  logic         word_valid,
  input  logic [255:0] word_data,
  input  logic [6:0]   next_addr,
  input  logic [1:0]   word_bank,
  input  logic         word_restart
);

  logic [6:0]       word_addr;
  logic [1:0]       cycles = '0;

  logic             old_stage_valid;
  logic [63:0]      old_stage_data;
  logic [6:0]       old_stage_addr;
  logic [1:0]       old_stage_bank;
  logic             old_load_enable;
  logic             old_load_restart;
  logic [64*18-1:0] old_load_terms;

  logic             new_stage_valid;
  logic [63:0]      new_stage_data;
  logic [6:0]       new_stage_addr;
  logic [1:0]       new_stage_bank;
  logic             new_load_enable;
  logic             new_load_restart;
  logic [64*18-1:0] new_load_terms;

  // release 1.3 takes the address in the word's own cycle
  always_ff @(posedge clk) begin
    word_addr <= next_addr;
  end

  hpcd_slice_fold_r13 u_old (
    .clk(clk),
    .rst_n(rst_n),
    .slice_id(slice_id),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_addr(word_addr),
    .word_bank(word_bank),
    .word_restart(word_restart),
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
    .rst_n(rst_n),
    .slice_id(slice_id),
    .word_valid(word_valid),
    .word_data(word_data),
    .next_addr(next_addr),
    .word_bank(word_bank),
    .word_restart(word_restart),
    .stage_valid(new_stage_valid),
    .stage_data(new_stage_data),
    .stage_addr(new_stage_addr),
    .stage_bank(new_stage_bank),
    .load_enable(new_load_enable),
    .load_restart(new_load_restart),
    .load_terms(new_load_terms)
  );

  // Both start from any state, so the comparison begins once two edges have
  // filled the address register and the fold stage.
  always_ff @(posedge clk) begin
    if (cycles != 2'd2)
      cycles <= cycles + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (cycles != 2'd0)
      assume (slice_id == $past(slice_id));
  end

  always_comb begin
    if (cycles == 2'd2) begin
      assert (new_stage_valid == old_stage_valid);
      assert (new_stage_data == old_stage_data);
      assert (new_stage_addr == old_stage_addr);
      assert (new_stage_bank == old_stage_bank);
      assert (new_load_enable == old_load_enable);
      assert (new_load_restart == old_load_restart);
      assert (new_load_terms == old_load_terms);
      assert (u_new.stage_restart == u_old.stage_restart);
      assert (u_new.stage_row_valid == u_old.stage_row_valid);
      assert (u_new.stage_row == u_old.stage_row);
      assert (u_new.stage_high == u_old.stage_high);
      assert (u_new.stage_low_syndrome == u_old.stage_low_syndrome);
      assert (u_new.stage_high_syndrome == u_old.stage_high_syndrome);
      assert (u_new.stage_partial == u_old.stage_partial);
    end
  end

endmodule
