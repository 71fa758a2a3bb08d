module hpcd_xbar_lane
  import hpcd_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       flush,
  input  logic       swap,
  input  logic [6:0] window_next,
  input  logic       cor_valid,
  input  logic [7:0] cor_component,
  input  logic [7:0] cor_position,
  input  logic [6:0] cor_time,
  output logic       cor_credit,
  input  logic       pop,
  output logic       head_valid,
  output logic [1:0] head_bank,
  output logic [7:0] head_component,
  output logic [7:0] head_position,
  output logic [6:0] head_word,
  output logic [5:0] head_bit,
  output logic [6:0] head_time,
  output logic [6:0] head_age,
  output logic       head_stale,
  output logic       busy
);

  localparam int DEPTH = CREDITS - 1;
  localparam logic [6:0] STALE_AGE = 7'(HISTORY - 2);

  logic       input_valid;
  logic [7:0] input_component;
  logic [7:0] input_position;
  logic [6:0] input_time;
  logic [7:0] input_element;
  logic [6:0] input_word;
  logic       input_stale;
  logic       input_step_stale;
  logic       input_restart_stale;

  logic [DEPTH-1:0]      slot_valid;
  logic [DEPTH-1:0]      slot_clk;
  logic [DEPTH-1:0][7:0] slot_component;
  logic [DEPTH-1:0][7:0] slot_position;
  logic [DEPTH-1:0][6:0] slot_time;
  logic [DEPTH-1:0][7:0] slot_element;
  logic [DEPTH-1:0][6:0] slot_word;
  logic [DEPTH-1:0]      slot_restart_stale;
  logic [1:0]            slot_step_test;

  logic             queue_empty;
  logic             queue_full;
  logic             move;
  logic             hold;
  logic             shift;
  logic             store;
  logic [DEPTH-1:0] successor_valid;
  logic [DEPTH-1:0] remaining;
  logic [DEPTH-1:0] write;
  logic [DEPTH-1:0] load;
  logic             step_stale_next;
  logic             head_step_stale;
  logic [7:0]       head_element;
  logic             slot_stale;

  // queue control, with the valid entries packed from entry 0, which is the head
  assign queue_empty = ~slot_valid[0];
  assign queue_full = slot_valid[DEPTH-1];
  assign move = input_valid & ~queue_full;

  // with the queue full the input register keeps its entry for one more cycle, even if the head leaves, because credits allow no arrival then
  assign hold = input_valid & queue_full;

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n)
      input_valid <= 1'b0;
    else if (flush)
      input_valid <= 1'b0;
    else
      input_valid <= cor_valid | hold;
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      input_component <= cor_component;
      input_position <= cor_position;
      input_time <= cor_time;
    end
  end

  // frame place of the element, kept with the entry so that a queued head needs no decode
  assign input_element = element_position(input_component, input_position);
  assign input_word = element_word(input_component, input_position);

  // an input register that leaves as the head from an empty queue is not stored
  assign shift = pop & slot_valid[0];
  assign store = move & ~(pop & queue_empty);
  assign successor_valid = slot_valid >> 1;
  assign remaining = shift ? successor_valid : slot_valid;
  assign write = {DEPTH{store}} & ~remaining & {remaining[DEPTH-2:0], 1'b1};
  assign load = ({DEPTH{shift}} & successor_valid) | write;

  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      slot_valid <= '0;
    else
      slot_valid <= remaining | write;
  end

  // stale tests for the head of the next cycle
  // each entry keeps its test against a window restarting at 0, and the head's test against a window stepping on is registered here, so swap only selects between them
  assign input_step_stale = (window_next + 7'd1 - input_time) >= STALE_AGE;
  assign input_restart_stale = (7'd0 - input_time) >= STALE_AGE;

  always_comb begin
    for (int k = 0; k < 2; k++)
      slot_step_test[k] = (window_next + 7'd1 - slot_time[k]) >= STALE_AGE;
  end

  always_comb begin
    if (shift & slot_valid[1])
      step_stale_next = slot_step_test[1];
    else if (write[0])
      step_stale_next = input_step_stale;
    else
      step_stale_next = slot_step_test[0];
  end

  always_ff @(posedge clk) begin
    head_step_stale <= step_stale_next;
  end

  // queue slots, each clocked only when it is written or shifted
  for (genvar k = 0; k < DEPTH; k++) begin : g_slot
    hpcd_clock_gate u_gate (
      .clk(clk),
      .enable(load[k]),
      .test_enable(scan_en),
      .gated_clk(slot_clk[k])
    );

    logic [7:0] component;
    logic [7:0] position;
    logic [6:0] read_time;
    logic [7:0] element;
    logic [6:0] word;
    logic       restart_stale;

    // a slot whose successor is valid can only be loaded by a shift, so the valid flag alone selects
    if (k < DEPTH - 1) begin : g_shift
      always_ff @(posedge slot_clk[k]) begin
        if (slot_valid[k+1]) begin
          component <= slot_component[k+1];
          position <= slot_position[k+1];
          read_time <= slot_time[k+1];
          element <= slot_element[k+1];
          word <= slot_word[k+1];
          restart_stale <= slot_restart_stale[k+1];
        end else begin
          component <= input_component;
          position <= input_position;
          read_time <= input_time;
          element <= input_element;
          word <= input_word;
          restart_stale <= input_restart_stale;
        end
      end
    end else begin : g_last
      always_ff @(posedge slot_clk[k]) begin
        component <= input_component;
        position <= input_position;
        read_time <= input_time;
        element <= input_element;
        word <= input_word;
        restart_stale <= input_restart_stale;
      end
    end

    assign slot_component[k] = component;
    assign slot_position[k] = position;
    assign slot_time[k] = read_time;
    assign slot_element[k] = element;
    assign slot_word[k] = word;
    assign slot_restart_stale[k] = restart_stale;
  end

  // head of the lane
  assign head_valid = input_valid | slot_valid[0];
  assign head_component = queue_empty ? input_component : slot_component[0];
  assign head_position = queue_empty ? input_position : slot_position[0];
  assign head_time = queue_empty ? input_time : slot_time[0];
  assign head_element = queue_empty ? input_element : slot_element[0];
  assign head_word = queue_empty ? input_word : slot_word[0];
  assign head_bank = head_element[7:6];
  assign head_bit = head_element[5:0];

  // age at the decision, one cycle after a pick
  assign head_age = window_next - head_time;

  // the input register is the head only in the cycle after it took the port, so its test stays here and off the port path
  assign input_stale = (window_next - input_time) >= STALE_AGE;
  assign slot_stale = swap ? slot_restart_stale[0] : head_step_stale;

  // a head that would be judged stale leaves at once, so that it takes no decision cycle of its bank
  assign head_stale = queue_empty ? (input_valid & input_stale) : slot_stale;

  // credit return
  always_ff @(posedge clk) begin
    if (!rst_n)
      cor_credit <= 1'b0;
    else
      cor_credit <= pop;
  end

  assign busy = head_valid;

endmodule
