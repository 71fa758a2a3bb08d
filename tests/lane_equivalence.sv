module hpcd_lane_equivalence
  import hpcd_pkg::*;
(
  input logic       rst_n,
  input logic       scan_en,
  input logic       flush,
  input logic       swap,
  input logic [6:0] window_next,
  input logic       cor_valid,
  input logic [7:0] cor_component,
  input logic [7:0] cor_position,
  input logic [6:0] cor_time,
  input logic       pop
);

  localparam int DEPTH = CREDITS - 1;
  localparam logic [6:0] STALE_AGE = 7'(HISTORY - 2);

  // two solver steps make one clock cycle, and every check is made in the low phase
  logic clk;

  hpcd_lane_step_clock u_clock (
    .clk(clk)
  );

  logic       old_credit;
  logic       old_head_valid;
  logic [1:0] old_head_bank;
  logic [7:0] old_head_component;
  logic [7:0] old_head_position;
  logic [6:0] old_head_word;
  logic [5:0] old_head_bit;
  logic [6:0] old_head_time;
  logic [6:0] old_head_age;
  logic       old_head_stale;
  logic       old_busy;

  logic       new_credit;
  logic       new_head_valid;
  logic [1:0] new_head_bank;
  logic [7:0] new_head_component;
  logic [7:0] new_head_position;
  logic [6:0] new_head_word;
  logic [5:0] new_head_bit;
  logic [6:0] new_head_time;
  logic [6:0] new_head_age;
  logic       new_head_stale;
  logic       new_busy;

  hpcd_xbar_lane_r13 u_old (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .flush(flush),
    .window_next(window_next),
    .cor_valid(cor_valid),
    .cor_component(cor_component),
    .cor_position(cor_position),
    .cor_time(cor_time),
    .cor_credit(old_credit),
    .pop(pop),
    .head_valid(old_head_valid),
    .head_bank(old_head_bank),
    .head_component(old_head_component),
    .head_position(old_head_position),
    .head_word(old_head_word),
    .head_bit(old_head_bit),
    .head_time(old_head_time),
    .head_age(old_head_age),
    .head_stale(old_head_stale),
    .busy(old_busy)
  );

  hpcd_xbar_lane u_new (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .flush(flush),
    .swap(swap),
    .window_next(window_next),
    .cor_valid(cor_valid),
    .cor_component(cor_component),
    .cor_position(cor_position),
    .cor_time(cor_time),
    .cor_credit(new_credit),
    .pop(pop),
    .head_valid(new_head_valid),
    .head_bank(new_head_bank),
    .head_component(new_head_component),
    .head_position(new_head_position),
    .head_word(new_head_word),
    .head_bit(new_head_bit),
    .head_time(new_head_time),
    .head_age(new_head_age),
    .head_stale(new_head_stale),
    .busy(new_busy)
  );

  // cycles since the first reset, and what the crossbar drove in the last cycle
  logic [1:0] started;
  logic       last_rst_n;
  logic [6:0] last_window;
  logic [2:0] credits;

  initial started = 2'd0;

  always_ff @(posedge clk) begin
    if (started != 2'd2)
      started <= started + 2'd1;
    last_rst_n <= rst_n;
    last_window <= window_next;
  end

  // the credits that the slice holds, which reset and the discard restore
  always_ff @(posedge clk) begin
    if (!rst_n)
      credits <= 3'(CREDITS);
    else if (flush)
      credits <= 3'(CREDITS) - 3'(pop);
    else
      credits <= credits - 3'(cor_valid) + 3'(old_credit);
  end

  // state of the reference lane
  logic [1:0] old_count;
  logic [1:0] old_read;
  logic [1:0] old_write;
  logic [1:0] new_count;
  logic [2:0] old_held;

  always_comb begin
    old_count = 2'(u_old.slot_valid[0]) + 2'(u_old.slot_valid[1]) + 2'(u_old.slot_valid[2]);
    new_count = 2'(u_new.slot_valid[0]) + 2'(u_new.slot_valid[1]) + 2'(u_new.slot_valid[2]);
    old_read = u_old.read_select[1] ? 2'd1 : (u_old.read_select[2] ? 2'd2 : 2'd0);
    old_write = u_old.write_select[1] ? 2'd1 : (u_old.write_select[2] ? 2'd2 : 2'd0);
    old_held = 3'(u_old.input_valid) + 3'(old_count) + 3'(old_credit);
  end

  function automatic logic [1:0] after(input logic [1:0] index, input int steps);
    return 2'((int'(index) + steps) % DEPTH);
  endfunction

  always_comb begin
    if (!clk) begin
      // inputs
      if (started == 2'd0)
        assume (!rst_n);  // every run starts from a reset
      assume (!scan_en);  // functional mode holds scan_en low
      if (pop)
        assume (old_head_valid);  // a lane is popped only for a valid head, by a pick or as stale
      if (cor_valid)
        assume (credits != 3'd0 || old_credit);  // a slice sends only with a credit, at the earliest in the cycle it returns
      if (started != 2'd0 && last_rst_n)
        assume (window_next == (swap ? 7'd0 : last_window + 7'd1));  // the window counter steps by one, and restarts at zero with swap

      // outputs
      if (started != 2'd0) begin
        assert (new_credit == old_credit);
        assert (new_head_valid == old_head_valid);
        assert (new_head_stale == old_head_stale);
        assert (new_busy == old_busy);
      end
      if (started == 2'd2) begin
        assert (new_head_bank == old_head_bank);
        assert (new_head_component == old_head_component);
        assert (new_head_position == old_head_position);
        assert (new_head_word == old_head_word);
        assert (new_head_bit == old_head_bit);
        assert (new_head_time == old_head_time);
        assert (new_head_age == old_head_age);
      end

      // invariants that close the induction
      assert (started != 2'd3);
      if (started != 2'd0) begin
        assert (credits + old_held == 3'(CREDITS));
        assert (u_old.read_select == 3'b001 || u_old.read_select == 3'b010 || u_old.read_select == 3'b100);
        assert (u_old.write_select == 3'b001 || u_old.write_select == 3'b010 || u_old.write_select == 3'b100);
        assert (old_write == after(old_read, int'(old_count)));
        for (int i = 0; i < DEPTH; i++)
          assert (u_old.slot_valid[after(old_read, i)] == (i < int'(old_count)));
        assert (u_new.slot_valid == (3'b111 >> (DEPTH - int'(old_count))));
        assert (new_count == old_count);
        assert (u_new.input_valid == u_old.input_valid);
      end
      if (started == 2'd2) begin
        assert (u_new.input_component == u_old.input_component);
        assert (u_new.input_position == u_old.input_position);
        assert (u_new.input_time == u_old.input_time);
        for (int i = 0; i < DEPTH; i++) begin
          if (u_new.slot_valid[i]) begin
            assert (u_new.slot_component[i] == u_old.slot_component[after(old_read, i)]);
            assert (u_new.slot_position[i] == u_old.slot_position[after(old_read, i)]);
            assert (u_new.slot_time[i] == u_old.slot_time[after(old_read, i)]);
            assert (u_new.slot_element[i] == u_old.slot_element[after(old_read, i)]);
            assert (u_new.slot_word[i] == u_old.slot_word[after(old_read, i)]);
            assert (u_new.slot_restart_stale[i] == ((7'd0 - u_new.slot_time[i]) >= STALE_AGE));
          end
        end
        if (u_new.slot_valid[0])
          assert (u_new.head_step_stale == ((last_window + 7'd1 - u_new.slot_time[0]) >= STALE_AGE));
      end
    end
  end

endmodule

// the clock toggles at every solver step, which the proof script defines in Verilog
module hpcd_lane_step_clock (
  output logic clk
);
endmodule
