module hpcd_xbar_bank
  import hpcd_pkg::*;
#(
  parameter int BANK = 0,
  parameter int LANES = 4 * DECODERS
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  flush,
  input  logic [6:0]            window_next,
  input  logic [LANES-1:0]      head_valid,
  input  logic [LANES-1:0][1:0] head_bank,
  input  logic [LANES-1:0][7:0] head_component,
  input  logic [LANES-1:0][7:0] head_position,
  input  logic [LANES-1:0][6:0] head_word,
  input  logic [LANES-1:0][5:0] head_bit,
  input  logic [LANES-1:0][6:0] head_time,
  input  logic [LANES-1:0][6:0] head_age,
  output logic [LANES-1:0]      pick,
  output logic                  request,
  output logic [1:0]            component_slice,
  output logic [1:0]            position_slice,
  input  logic                  grant,
  output logic                  accept_valid,
  output logic [7:0]            accept_component,
  output logic [7:0]            accept_position,
  output logic [6:0]            accept_word,
  output logic [5:0]            accept_bit,
  output logic                  busy
);

  logic       winner_valid;
  logic [7:0] winner_component;
  logic [7:0] winner_position;
  logic [6:0] winner_word;
  logic [5:0] winner_bit;
  logic [6:0] winner_time;
  logic [6:0] winner_age;

  logic [HISTORY-1:1]       shift_valid;
  logic [HISTORY-1:1][12:0] shift_id;
  logic [HISTORY-1:0]       history_valid;
  logic [HISTORY-1:0][12:0] history_id;
  logic                     history_clk;
  logic                     history_active;

  logic [HISTORY-1:0] in_window;
  logic [HISTORY-1:0] match;
  logic               stale;
  logic               drop;
  logic               free;

  logic [LANES-1:0] candidate;
  logic [LANES-1:0] last_pick;
  logic [LANES-1:0] after_pointer;
  logic [LANES-1:0] chosen;
  logic             load;
  logic             winner_clk;
  logic             any_candidate;

  logic [7:0] chosen_component;
  logic [7:0] chosen_position;
  logic [6:0] chosen_word;
  logic [5:0] chosen_bit;
  logic [6:0] chosen_time;
  logic [6:0] chosen_age;

  // history, with the accept register as entry 0
  assign history_valid = {shift_valid, accept_valid};
  assign history_id = {shift_id, accept_word, accept_bit};

  // decision on the winner
  always_comb begin
    for (int k = 0; k < HISTORY; k++) begin
      if (k < 2)
        in_window[k] = 1'b1;
      else
        in_window[k] = winner_age >= 7'(k - 2);
      match[k] = history_valid[k] & (history_id[k] == {winner_word, winner_bit});
    end
  end

  assign stale = winner_age >= 7'(HISTORY - 2);
  assign drop = stale | (|(match & in_window));
  assign request = winner_valid & ~drop;
  assign free = ~request | grant;
  assign component_slice = winner_component[7:6];
  assign position_slice = winner_position[7:6];

  // round robin over lane heads
  always_comb begin
    for (int l = 0; l < LANES; l++)
      candidate[l] = head_valid[l] & (head_bank[l] == 2'(BANK)) & ~flush;
  end

  assign any_candidate = |candidate;

  // lanes above the last one picked come first
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      after_pointer[l] = seen;
      seen = seen | last_pick[l];
    end
  end

  // lane k goes ahead of lane l when only k lies above the last pick, or when both lie on one side and k is lower
  always_comb begin
    logic ahead;
    logic blocked;
    for (int l = 0; l < LANES; l++) begin
      blocked = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        if (k != l) begin
          if (k < l)
            ahead = after_pointer[k] | ~after_pointer[l];
          else
            ahead = after_pointer[k] & ~after_pointer[l];
          blocked = blocked | (candidate[k] & ahead);
        end
      end
      chosen[l] = candidate[l] & ~blocked;
    end
  end

  assign pick = chosen & {LANES{free}};

  always_comb begin
    chosen_component = '0;
    chosen_position = '0;
    chosen_word = '0;
    chosen_bit = '0;
    chosen_time = '0;
    chosen_age = '0;
    for (int l = 0; l < LANES; l++) begin
      chosen_component = chosen_component | (head_component[l] & {8{chosen[l]}});
      chosen_position = chosen_position | (head_position[l] & {8{chosen[l]}});
      chosen_word = chosen_word | (head_word[l] & {7{chosen[l]}});
      chosen_bit = chosen_bit | (head_bit[l] & {6{chosen[l]}});
      chosen_time = chosen_time | (head_time[l] & {7{chosen[l]}});
      chosen_age = chosen_age | (head_age[l] & {7{chosen[l]}});
    end
  end

  // winner register
  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      winner_valid <= 1'b0;
    else if (free)
      winner_valid <= any_candidate;
  end

  always_ff @(posedge clk) begin
    if (free)
      winner_age <= chosen_age;
    else
      winner_age <= window_next - winner_time;
  end

  // the late free signal enables a clock gate, which keeps a hold multiplexer off the pick path
  assign load = ~rst_n | (free & any_candidate);

  hpcd_clock_gate u_winner_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(winner_clk)
  );

  always_ff @(posedge winner_clk) begin
    if (!rst_n)
      last_pick <= '0;
    else
      last_pick <= chosen;
  end

  always_ff @(posedge winner_clk) begin
    winner_component <= chosen_component;
    winner_position <= chosen_position;
    winner_word <= chosen_word;
    winner_bit <= chosen_bit;
    winner_time <= chosen_time;
  end

  // accept register
  always_ff @(posedge clk) begin
    if (!rst_n)
      accept_valid <= 1'b0;
    else
      accept_valid <= request & grant;
  end

  always_ff @(posedge clk) begin
    accept_component <= winner_component;
    accept_position <= winner_position;
    accept_word <= winner_word;
    accept_bit <= winner_bit;
  end

  // history shift, stopped while the bank is idle
  assign history_active = ~rst_n | winner_valid | (|history_valid);

  hpcd_clock_gate u_history_gate (
    .clk(clk),
    .enable(history_active),
    .test_enable(scan_en),
    .gated_clk(history_clk)
  );

  always_ff @(posedge history_clk) begin
    if (!rst_n)
      shift_valid <= '0;
    else
      shift_valid <= history_valid[HISTORY-2:0];
  end

  always_ff @(posedge history_clk) begin
    shift_id <= history_id[HISTORY-2:0];
  end

  assign busy = winner_valid | accept_valid;

endmodule
