module hpcd_bank_equivalence
  import hpcd_pkg::*;
#(
  parameter int BANK = 0,
  parameter int LANES = 4 * DECODERS
) (
  input logic                  rst_n,
  input logic                  scan_en,
  input logic                  flush,
  input logic [6:0]            window_next,
  input logic [LANES-1:0]      head_valid,
  input logic [LANES-1:0][1:0] head_bank,
  input logic [LANES-1:0][7:0] head_component,
  input logic [LANES-1:0][7:0] head_position,
  input logic [LANES-1:0][6:0] head_word,
  input logic [LANES-1:0][5:0] head_bit,
  input logic [LANES-1:0][6:0] head_time,
  input logic [LANES-1:0][6:0] head_age,
  input logic                  grant
);

  // two solver steps make one clock cycle, and every check is made in the low phase
  logic clk;

  hpcd_step_clock u_clock (
    .clk(clk)
  );

  logic [LANES-1:0] old_pick;
  logic             old_request;
  logic [1:0]       old_component_slice;
  logic [1:0]       old_position_slice;
  logic             old_accept_valid;
  logic [7:0]       old_accept_component;
  logic [7:0]       old_accept_position;
  logic [6:0]       old_accept_word;
  logic [5:0]       old_accept_bit;
  logic             old_busy;

  logic [LANES-1:0] new_pick;
  logic             new_request;
  logic [1:0]       new_component_slice;
  logic [1:0]       new_position_slice;
  logic             new_accept_valid;
  logic [7:0]       new_accept_component;
  logic [7:0]       new_accept_position;
  logic [6:0]       new_accept_word;
  logic [5:0]       new_accept_bit;
  logic             new_busy;

  hpcd_xbar_bank_r13 #(
    .BANK(BANK)
  ) u_old (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .flush(flush),
    .window_next(window_next),
    .head_valid(head_valid),
    .head_bank(head_bank),
    .head_component(head_component),
    .head_position(head_position),
    .head_word(head_word),
    .head_bit(head_bit),
    .head_time(head_time),
    .head_age(head_age),
    .pick(old_pick),
    .request(old_request),
    .component_slice(old_component_slice),
    .position_slice(old_position_slice),
    .grant(grant),
    .accept_valid(old_accept_valid),
    .accept_component(old_accept_component),
    .accept_position(old_accept_position),
    .accept_word(old_accept_word),
    .accept_bit(old_accept_bit),
    .busy(old_busy)
  );

  hpcd_xbar_bank #(
    .BANK(BANK)
  ) u_new (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .flush(flush),
    .window_next(window_next),
    .head_valid(head_valid),
    .head_bank(head_bank),
    .head_component(head_component),
    .head_position(head_position),
    .head_word(head_word),
    .head_bit(head_bit),
    .head_time(head_time),
    .head_age(head_age),
    .pick(new_pick),
    .request(new_request),
    .component_slice(new_component_slice),
    .position_slice(new_position_slice),
    .grant(grant),
    .accept_valid(new_accept_valid),
    .accept_component(new_accept_component),
    .accept_position(new_accept_position),
    .accept_word(new_accept_word),
    .accept_bit(new_accept_bit),
    .busy(new_busy)
  );

  logic started;

  initial started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // registers that both banks keep alike, and history ids that count only where valid
  logic same_state;
  logic same_history;

  always_comb begin
    same_state = u_new.winner_valid == u_old.winner_valid
      && u_new.winner_component == u_old.winner_component
      && u_new.winner_position == u_old.winner_position
      && u_new.winner_word == u_old.winner_word
      && u_new.winner_bit == u_old.winner_bit
      && u_new.winner_time == u_old.winner_time
      && u_new.winner_age == u_old.winner_age
      && u_new.last_pick == u_old.last_pick
      && u_new.accept_valid == u_old.accept_valid
      && u_new.accept_component == u_old.accept_component
      && u_new.accept_position == u_old.accept_position
      && u_new.accept_word == u_old.accept_word
      && u_new.accept_bit == u_old.accept_bit
      && u_new.shift_valid == u_old.shift_valid;
    same_history = 1'b1;
    for (int k = 1; k < HISTORY; k++) begin
      if (u_old.shift_valid[k] && u_new.shift_id[k] != u_old.shift_id[k])
        same_history = 1'b0;
    end
  end

  always_comb begin
    if (!clk) begin
      // inputs are left free, so reset, scan and traffic may come in any cycle
      if (!started)
        assume (same_state && same_history);  // both banks power up alike, apart from ids of invalid entries

      // outputs
      assert (new_pick == old_pick);
      assert (new_request == old_request);
      assert (new_component_slice == old_component_slice);
      assert (new_position_slice == old_position_slice);
      assert (new_accept_valid == old_accept_valid);
      assert (new_accept_component == old_accept_component);
      assert (new_accept_position == old_accept_position);
      assert (new_accept_word == old_accept_word);
      assert (new_accept_bit == old_accept_bit);
      assert (new_busy == old_busy);

      // invariants that close the induction
      assert (same_state);
      assert (same_history);
    end
  end

endmodule

// the clock toggles at every solver step, which the proof script defines in Verilog
module hpcd_step_clock (
  output logic clk
);
endmodule
