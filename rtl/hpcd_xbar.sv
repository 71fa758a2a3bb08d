module hpcd_xbar
  import hpcd_pkg::*;
#(
  parameter int LANES = 4 * DECODERS,
  parameter int SCAN_CHAINS = XBAR_SCAN_CHAINS
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]  scan_out,
  input  logic [DECODERS-1:0]     s0_cor_valid,
  input  logic [8*DECODERS-1:0]   s0_cor_component,
  input  logic [8*DECODERS-1:0]   s0_cor_position,
  input  logic [7*DECODERS-1:0]   s0_cor_time,
  output logic [DECODERS-1:0]     s0_cor_credit,
  output logic [FOLD_PORTS-1:0]   s0_fold_valid,
  output logic [6*FOLD_PORTS-1:0] s0_fold_component,
  output logic [8*FOLD_PORTS-1:0] s0_fold_position,
  output logic                    s0_flip_valid,
  output logic [6:0]              s0_flip_addr,
  output logic [5:0]              s0_flip_bit,
  input  logic [DECODERS-1:0]     s1_cor_valid,
  input  logic [8*DECODERS-1:0]   s1_cor_component,
  input  logic [8*DECODERS-1:0]   s1_cor_position,
  input  logic [7*DECODERS-1:0]   s1_cor_time,
  output logic [DECODERS-1:0]     s1_cor_credit,
  output logic [FOLD_PORTS-1:0]   s1_fold_valid,
  output logic [6*FOLD_PORTS-1:0] s1_fold_component,
  output logic [8*FOLD_PORTS-1:0] s1_fold_position,
  output logic                    s1_flip_valid,
  output logic [6:0]              s1_flip_addr,
  output logic [5:0]              s1_flip_bit,
  input  logic [DECODERS-1:0]     s2_cor_valid,
  input  logic [8*DECODERS-1:0]   s2_cor_component,
  input  logic [8*DECODERS-1:0]   s2_cor_position,
  input  logic [7*DECODERS-1:0]   s2_cor_time,
  output logic [DECODERS-1:0]     s2_cor_credit,
  output logic [FOLD_PORTS-1:0]   s2_fold_valid,
  output logic [6*FOLD_PORTS-1:0] s2_fold_component,
  output logic [8*FOLD_PORTS-1:0] s2_fold_position,
  output logic                    s2_flip_valid,
  output logic [6:0]              s2_flip_addr,
  output logic [5:0]              s2_flip_bit,
  input  logic [DECODERS-1:0]     s3_cor_valid,
  input  logic [8*DECODERS-1:0]   s3_cor_component,
  input  logic [8*DECODERS-1:0]   s3_cor_position,
  input  logic [7*DECODERS-1:0]   s3_cor_time,
  output logic [DECODERS-1:0]     s3_cor_credit,
  output logic [FOLD_PORTS-1:0]   s3_fold_valid,
  output logic [6*FOLD_PORTS-1:0] s3_fold_component,
  output logic [8*FOLD_PORTS-1:0] s3_fold_position,
  output logic                    s3_flip_valid,
  output logic [6:0]              s3_flip_addr,
  output logic [5:0]              s3_flip_bit,
  input  logic                    ing_swap,
  input  logic                    ing_flush,
  output logic [2:0]              stat_accepted,
  output logic                    stat_busy
);

  localparam int SLICES = 4;

  logic       reset_n;
  logic       swap;
  logic       flush;
  logic [6:0] window;
  logic [6:0] window_next;

  logic [LANES-1:0]      cor_valid;
  logic [LANES-1:0][7:0] cor_component;
  logic [LANES-1:0][7:0] cor_position;
  logic [LANES-1:0][6:0] cor_time;
  logic [LANES-1:0]      cor_credit;
  logic [LANES-1:0]      pop;
  logic [LANES-1:0]      lane_busy;

  logic [LANES-1:0]      head_valid;
  logic [LANES-1:0]      head_stale;
  logic [LANES-1:0]      head_live;
  logic [LANES-1:0][1:0] head_bank;
  logic [LANES-1:0][7:0] head_component;
  logic [LANES-1:0][7:0] head_position;
  logic [LANES-1:0][6:0] head_word;
  logic [LANES-1:0][5:0] head_bit;
  logic [LANES-1:0][6:0] head_time;
  logic [LANES-1:0][6:0] head_age;

  logic [SLICES-1:0][LANES-1:0] pick;
  logic [SLICES-1:0]            request;
  logic [SLICES-1:0]            grant;
  logic [SLICES-1:0][1:0]       component_slice;
  logic [SLICES-1:0][1:0]       position_slice;
  logic [SLICES-1:0]            accept_valid;
  logic [SLICES-1:0][7:0]       accept_component;
  logic [SLICES-1:0][7:0]       accept_position;
  logic [SLICES-1:0][6:0]       accept_word;
  logic [SLICES-1:0][5:0]       accept_bit;
  logic [SLICES-1:0]            bank_busy;

  logic [SLICES-1:0][FOLD_PORTS-1:0]   fold_valid;
  logic [SLICES-1:0][6*FOLD_PORTS-1:0] fold_component;
  logic [SLICES-1:0][8*FOLD_PORTS-1:0] fold_position;
  logic [SLICES-1:0]                   flip_valid;
  logic [SLICES-1:0][6:0]              flip_addr;
  logic [SLICES-1:0][5:0]              flip_bit;
  logic [SLICES-1:0]                   port_busy;

  assign scan_out = '0;

  // rst_n is registered like every other partition input, which delays the internal reset by one cycle
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // control input registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      swap <= 1'b0;
      flush <= 1'b0;
    end else begin
      swap <= ing_swap;
      flush <= ing_flush;
    end
  end

  // window cycle counter
  assign window_next = swap ? 7'd0 : window + 7'd1;

  always_ff @(posedge clk) begin
    if (!reset_n)
      window <= '0;
    else
      window <= window_next;
  end

  // lanes
  assign cor_valid = {s3_cor_valid, s2_cor_valid, s1_cor_valid, s0_cor_valid};
  assign cor_component = {s3_cor_component, s2_cor_component, s1_cor_component, s0_cor_component};
  assign cor_position = {s3_cor_position, s2_cor_position, s1_cor_position, s0_cor_position};
  assign cor_time = {s3_cor_time, s2_cor_time, s1_cor_time, s0_cor_time};
  assign {s3_cor_credit, s2_cor_credit, s1_cor_credit, s0_cor_credit} = cor_credit;

  always_comb begin
    pop = head_stale;
    for (int s = 0; s < SLICES; s++)
      pop = pop | pick[s];
  end

  assign head_live = head_valid & ~head_stale;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    hpcd_xbar_lane u_lane (
      .clk(clk),
      .rst_n(reset_n),
      .scan_en(scan_en),
      .flush(flush),
      .window_next(window_next),
      .cor_valid(cor_valid[l]),
      .cor_component(cor_component[l]),
      .cor_position(cor_position[l]),
      .cor_time(cor_time[l]),
      .cor_credit(cor_credit[l]),
      .pop(pop[l]),
      .head_valid(head_valid[l]),
      .head_bank(head_bank[l]),
      .head_component(head_component[l]),
      .head_position(head_position[l]),
      .head_word(head_word[l]),
      .head_bit(head_bit[l]),
      .head_time(head_time[l]),
      .head_age(head_age[l]),
      .head_stale(head_stale[l]),
      .busy(lane_busy[l])
    );
  end

  // banks
  for (genvar b = 0; b < SLICES; b++) begin : g_bank
    hpcd_xbar_bank #(
      .BANK(b)
    ) u_bank (
      .clk(clk),
      .rst_n(reset_n),
      .scan_en(scan_en),
      .flush(flush),
      .window_next(window_next),
      .head_valid(head_live),
      .head_bank(head_bank),
      .head_component(head_component),
      .head_position(head_position),
      .head_word(head_word),
      .head_bit(head_bit),
      .head_time(head_time),
      .head_age(head_age),
      .pick(pick[b]),
      .request(request[b]),
      .component_slice(component_slice[b]),
      .position_slice(position_slice[b]),
      .grant(grant[b]),
      .accept_valid(accept_valid[b]),
      .accept_component(accept_component[b]),
      .accept_position(accept_position[b]),
      .accept_word(accept_word[b]),
      .accept_bit(accept_bit[b]),
      .busy(bank_busy[b])
    );
  end

  // fold slots
  hpcd_xbar_slots u_slots (
    .clk(clk),
    .rst_n(reset_n),
    .request(request),
    .component_slice(component_slice),
    .position_slice(position_slice),
    .grant(grant)
  );

  // fold and flip outputs
  for (genvar s = 0; s < SLICES; s++) begin : g_port
    hpcd_xbar_port #(
      .SLICE(s)
    ) u_port (
      .clk(clk),
      .rst_n(reset_n),
      .accept_valid(accept_valid),
      .accept_component(accept_component),
      .accept_position(accept_position),
      .accept_word(accept_word[s]),
      .accept_bit(accept_bit[s]),
      .fold_valid(fold_valid[s]),
      .fold_component(fold_component[s]),
      .fold_position(fold_position[s]),
      .flip_valid(flip_valid[s]),
      .flip_addr(flip_addr[s]),
      .flip_bit(flip_bit[s]),
      .busy(port_busy[s])
    );
  end

  // slice ports
  assign s0_fold_valid = fold_valid[0];
  assign s0_fold_component = fold_component[0];
  assign s0_fold_position = fold_position[0];
  assign s0_flip_valid = flip_valid[0];
  assign s0_flip_addr = flip_addr[0];
  assign s0_flip_bit = flip_bit[0];

  assign s1_fold_valid = fold_valid[1];
  assign s1_fold_component = fold_component[1];
  assign s1_fold_position = fold_position[1];
  assign s1_flip_valid = flip_valid[1];
  assign s1_flip_addr = flip_addr[1];
  assign s1_flip_bit = flip_bit[1];

  assign s2_fold_valid = fold_valid[2];
  assign s2_fold_component = fold_component[2];
  assign s2_fold_position = fold_position[2];
  assign s2_flip_valid = flip_valid[2];
  assign s2_flip_addr = flip_addr[2];
  assign s2_flip_bit = flip_bit[2];

  assign s3_fold_valid = fold_valid[3];
  assign s3_fold_component = fold_component[3];
  assign s3_fold_position = fold_position[3];
  assign s3_flip_valid = flip_valid[3];
  assign s3_flip_addr = flip_addr[3];
  assign s3_flip_bit = flip_bit[3];

  // status
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stat_accepted <= '0;
      stat_busy <= 1'b0;
    end else begin
      stat_accepted <= 3'(grant[0]) + 3'(grant[1]) + 3'(grant[2]) + 3'(grant[3]);
      stat_busy <= (|lane_busy) | (|bank_busy) | (|port_busy);
    end
  end

endmodule
