module hpcd_xbar_lane
  import hpcd_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       flush,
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

  logic       input_valid;
  logic [7:0] input_component;
  logic [7:0] input_position;
  logic [6:0] input_time;
  logic [7:0] input_element;
  logic [6:0] input_word;

  logic [DEPTH-1:0]      slot_valid;
  logic [DEPTH-1:0]      read_select;
  logic [DEPTH-1:0]      write_select;
  logic [DEPTH-1:0]      slot_clk;
  logic [DEPTH-1:0][7:0] slot_component;
  logic [DEPTH-1:0][7:0] slot_position;
  logic [DEPTH-1:0][6:0] slot_time;
  logic [DEPTH-1:0][7:0] slot_element;
  logic [DEPTH-1:0][6:0] slot_word;

  logic       fifo_empty;
  logic       fifo_full;
  logic       move;
  logic       hold;
  logic [7:0] slot_head_component;
  logic [7:0] slot_head_position;
  logic [6:0] slot_head_time;
  logic [7:0] slot_head_element;
  logic [6:0] slot_head_word;
  logic [7:0] head_element;

  // queue control
  assign fifo_empty = ~|slot_valid;
  assign fifo_full = &slot_valid;
  assign move = input_valid & ~fifo_full;

  // with the queue full the input register keeps its entry for one more cycle, even if the head leaves, because credits allow no arrival then
  assign hold = input_valid & fifo_full;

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

  // queue slots
  // the input register is written to the queue whenever there is room, also when it leaves as the head in that cycle
  // an empty queue has both pointers on one slot, so the write and the pop cancel
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      slot_valid <= '0;
      read_select <= DEPTH'(1);
      write_select <= DEPTH'(1);
    end else begin
      slot_valid <= (slot_valid | (write_select & {DEPTH{move}})) & ~(read_select & {DEPTH{pop}});
      if (pop)
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      if (move)
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_slot
    hpcd_clock_gate u_gate (
      .clk(clk),
      .enable(move & write_select[k]),
      .test_enable(scan_en),
      .gated_clk(slot_clk[k])
    );

    logic [7:0] component;
    logic [7:0] position;
    logic [6:0] read_time;
    logic [7:0] element;
    logic [6:0] word;

    always_ff @(posedge slot_clk[k]) begin
      component <= input_component;
      position <= input_position;
      read_time <= input_time;
      element <= input_element;
      word <= input_word;
    end

    assign slot_component[k] = component;
    assign slot_position[k] = position;
    assign slot_time[k] = read_time;
    assign slot_element[k] = element;
    assign slot_word[k] = word;
  end

  // head of the lane
  always_comb begin
    slot_head_component = '0;
    slot_head_position = '0;
    slot_head_time = '0;
    slot_head_element = '0;
    slot_head_word = '0;
    for (int k = 0; k < DEPTH; k++) begin
      slot_head_component = slot_head_component | (slot_component[k] & {8{read_select[k]}});
      slot_head_position = slot_head_position | (slot_position[k] & {8{read_select[k]}});
      slot_head_time = slot_head_time | (slot_time[k] & {7{read_select[k]}});
      slot_head_element = slot_head_element | (slot_element[k] & {8{read_select[k]}});
      slot_head_word = slot_head_word | (slot_word[k] & {7{read_select[k]}});
    end
  end

  assign head_valid = input_valid | ~fifo_empty;
  assign head_component = fifo_empty ? input_component : slot_head_component;
  assign head_position = fifo_empty ? input_position : slot_head_position;
  assign head_time = fifo_empty ? input_time : slot_head_time;
  assign head_element = fifo_empty ? input_element : slot_head_element;

  assign head_bank = head_element[7:6];
  assign head_bit = head_element[5:0];
  assign head_word = fifo_empty ? input_word : slot_head_word;

  // age at the decision, one cycle after a pick
  assign head_age = window_next - head_time;

  // a head that would be judged stale leaves at once, so that it takes no decision cycle of its bank
  assign head_stale = head_valid & (head_age >= 7'(HISTORY - 2));

  // credit return
  always_ff @(posedge clk) begin
    if (!rst_n)
      cor_credit <= 1'b0;
    else
      cor_credit <= pop;
  end

  assign busy = head_valid;

endmodule
