module hpcd_slice_lane #(
  parameter int CREDITS = hpcd_pkg::CREDITS
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       swap,
  input  logic       discard,
  input  logic       credit,
  input  logic       read_nonzero,
  input  logic       result_valid,
  input  logic [7:0] result_component,
  input  logic [6:0] result_time,
  input  logic [1:0] result_count,
  input  logic [7:0] result_position0,
  input  logic [7:0] result_position1,
  output logic       advance,
  output logic       held,
  output logic       busy,
  output logic       cor_valid,
  output logic [7:0] cor_component,
  output logic [7:0] cor_position,
  output logic [6:0] cor_time
);

  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  logic [CREDIT_BITS-1:0] credits;
  logic                   credits_open;
  logic                   second;
  logic [3:0]             stages;
  logic                   pending;
  logic                   credit_ready;
  logic                   send;
  logic                   last;

  assign pending = result_valid && (result_count != 2'd0);
  assign credit_ready = (credits != '0) || (credit && credits_open);
  assign send = pending && credit_ready;
  assign last = second || (result_count == 2'd1);
  assign advance = !pending || (send && last);
  assign held = pending && !credit_ready;

  // corrections out
  always_ff @(posedge clk) begin
    if (!rst_n || discard) begin
      cor_valid <= 1'b0;
      second <= 1'b0;
    end else begin
      cor_valid <= send;
      if (send)
        second <= !last;
    end
  end

  always_ff @(posedge clk) begin
    cor_component <= result_component;
    cor_position <= second ? result_position1 : result_position0;
    cor_time <= result_time;
  end

  // credits, frozen from the discard until the next window
  always_ff @(posedge clk) begin
    if (!rst_n || swap) begin
      credits <= CREDIT_BITS'(CREDITS);
      credits_open <= 1'b1;
    end else if (discard) begin
      credits_open <= 1'b0;
    end else if (credits_open) begin
      credits <= credits - CREDIT_BITS'(send) + CREDIT_BITS'(credit);
    end
  end

  // reads of nonzero syndromes still in the decoder, for the idle flag
  always_ff @(posedge clk) begin
    if (!rst_n || discard)
      stages <= '0;
    else if (advance)
      stages <= {stages[2:0], read_nonzero};
  end

  // a read of a zero syndrome gives no correction, so it keeps the lane idle
  assign busy = (|stages) || pending || cor_valid || credit || (credits != CREDIT_BITS'(CREDITS));

endmodule
