module hpcd_xbar_port
  import hpcd_pkg::*;
#(
  parameter int SLICE = 0,
  parameter int BANKS = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [BANKS-1:0]           accept_valid,
  input  logic [BANKS-1:0][7:0]      accept_component,
  input  logic [BANKS-1:0][7:0]      accept_position,
  input  logic [6:0]                 accept_word,
  input  logic [5:0]                 accept_bit,
  output logic [FOLD_PORTS-1:0]      fold_valid,
  output logic [6*FOLD_PORTS-1:0]    fold_component,
  output logic [8*FOLD_PORTS-1:0]    fold_position,
  output logic                       flip_valid,
  output logic [6:0]                 flip_addr,
  output logic [5:0]                 flip_bit,
  output logic                       busy
);

  localparam int CANDIDATES = 2 * BANKS;

  logic [CANDIDATES-1:0]      candidate_valid;
  logic [CANDIDATES-1:0][5:0] candidate_component;
  logic [CANDIDATES-1:0][7:0] candidate_position;

  logic [FOLD_PORTS-1:0]      next_valid;
  logic [FOLD_PORTS-1:0][5:0] next_component;
  logic [FOLD_PORTS-1:0][7:0] next_position;

  // folds for this slice, into S_i at even candidates and into S_j at odd ones
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      candidate_valid[2*b] = accept_valid[b] & (accept_component[b][7:6] == 2'(SLICE));
      candidate_component[2*b] = accept_component[b][5:0];
      candidate_position[2*b] = accept_position[b];
      candidate_valid[2*b+1] = accept_valid[b] & (accept_position[b][7:6] == 2'(SLICE));
      candidate_component[2*b+1] = accept_position[b][5:0];
      candidate_position[2*b+1] = accept_component[b];
    end
  end

  // slot allocation admits at most FOLD_PORTS of them, so the rank of a valid candidate names its port
  always_comb begin
    int rank;
    next_valid = '0;
    next_component = '0;
    next_position = '0;
    rank = 0;
    for (int c = 0; c < CANDIDATES; c++) begin
      for (int f = 0; f < FOLD_PORTS; f++) begin
        if (candidate_valid[c] && rank == f) begin
          next_valid[f] = 1'b1;
          next_component[f] = next_component[f] | candidate_component[c];
          next_position[f] = next_position[f] | candidate_position[c];
        end
      end
      if (candidate_valid[c] && rank < FOLD_PORTS)
        rank = rank + 1;
    end
  end

  // output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fold_valid <= '0;
      fold_component <= '0;
      fold_position <= '0;
      flip_valid <= 1'b0;
      flip_addr <= '0;
      flip_bit <= '0;
    end else begin
      fold_valid <= next_valid;
      fold_component <= next_component;
      fold_position <= next_position;
      flip_valid <= accept_valid[SLICE];
      flip_addr <= accept_valid[SLICE] ? accept_word : 7'd0;
      flip_bit <= accept_valid[SLICE] ? accept_bit : 6'd0;
    end
  end

  assign busy = flip_valid | (|fold_valid);

endmodule
