module hpcd_xbar_slots
  import hpcd_pkg::*;
#(
  parameter int BANKS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [BANKS-1:0]      request,
  input  logic [BANKS-1:0][1:0] component_slice,
  input  logic [BANKS-1:0][1:0] position_slice,
  output logic [BANKS-1:0]      grant
);

  localparam int PATTERNS = 1 << BANKS;

  logic [1:0]                                first_bank;
  logic [PATTERNS-1:0]                       feasible;
  logic [BANKS-1:0][PATTERNS-1:0][BANKS-1:0] rotation_table;
  logic [PATTERNS-1:0][BANKS-1:0]            grant_table;

  // rotating priority, one step every cycle
  always_ff @(posedge clk) begin
    if (!rst_n)
      first_bank <= '0;
    else
      first_bank <= first_bank + 2'd1;
  end

  // fit of every set of winners
  // counts are thermometer codes (count[s][k] is set when more than k folds go to slice s) to avoid adders
  always_comb begin
    logic [BANKS-1:0][FOLD_PORTS:0] count;
    logic one;
    logic two;
    for (int set = 0; set < PATTERNS; set++) begin
      count = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (set[b]) begin
          for (int s = 0; s < BANKS; s++) begin
            one = component_slice[b] == 2'(s) || position_slice[b] == 2'(s);
            two = component_slice[b] == 2'(s) && position_slice[b] == 2'(s);
            for (int k = FOLD_PORTS; k >= 2; k--)
              count[s][k] = count[s][k] | (count[s][k-1] & one) | (count[s][k-2] & two);
            count[s][1] = count[s][1] | (count[s][0] & one) | two;
            count[s][0] = count[s][0] | one;
          end
        end
      end
      feasible[set] = 1'b1;
      for (int s = 0; s < BANKS; s++)
        if (count[s][FOLD_PORTS])
          feasible[set] = 1'b0;
    end
  end

  // greedy grants for every rotation and request pattern are ready ahead of the drop result, which then only selects a row
  always_comb begin
    logic [BANKS-1:0] granted;
    int bank;
    rotation_table = '0;
    for (int rotation = 0; rotation < BANKS; rotation++) begin
      for (int pattern = 0; pattern < PATTERNS; pattern++) begin
        granted = '0;
        for (int rank = 0; rank < BANKS; rank++) begin
          bank = (rotation + rank) % BANKS;
          if (pattern[bank] && feasible[granted | BANKS'(1 << bank)])
            granted[bank] = 1'b1;
        end
        rotation_table[rotation][pattern] = granted;
      end
    end
  end

  assign grant_table = rotation_table[first_bank];
  assign grant = request & grant_table[request];

endmodule
