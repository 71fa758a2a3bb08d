module hpcd_slice_schedule #(
  parameter int DECODERS = hpcd_pkg::DECODERS,
  parameter int LIST_BITS = $clog2((64 + DECODERS - 1) / DECODERS)
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          swap,
  input  logic                          decode,
  input  logic [2:0]                    pass_limit,
  input  logic                          stop,
  input  logic                          quiet,
  input  logic                          discard,
  input  logic                          capture,
  input  logic [DECODERS-1:0]           advance,
  input  logic [DECODERS-1:0]           held,
  output logic [DECODERS-1:0]           read,
  output logic [LIST_BITS*DECODERS-1:0] read_position,
  output logic [6*DECODERS-1:0]         read_component,
  output logic [6:0]                    window_time,
  output logic [3:0]                    stat_passes,
  output logic [7:0]                    stat_holds
);

  logic        open;
  logic [2:0]  limit;
  logic [3:0]  passes [DECODERS];
  logic [7:0]  holds;
  logic        capture_delayed;
  logic [3:0]  captured_passes;
  logic [7:0]  captured_holds;

  // window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      limit <= '0;
      window_time <= '0;
    end else if (swap) begin
      open <= decode;
      limit <= pass_limit;
      window_time <= '0;
    end else begin
      if (stop || quiet || discard)
        open <= 1'b0;
      window_time <= window_time + 7'd1;
    end
  end

  // component lists d, d+D, d+2D ... per decoder
  for (genvar d = 0; d < DECODERS; d++) begin : g_decoder
    localparam int LENGTH = (64 - d + DECODERS - 1) / DECODERS;
    logic [LIST_BITS-1:0] position;
    logic limit_reached;

    assign limit_reached = (limit != 3'd0) && (position == '0) && (passes[d] == {1'b0, limit});
    assign read[d] = open && advance[d] && !limit_reached;
    assign read_position[d*LIST_BITS +: LIST_BITS] = position;
    assign read_component[d*6 +: 6] = 6'(d) + 6'(DECODERS) * 6'(position);

    always_ff @(posedge clk) begin
      if (!rst_n || swap) begin
        position <= '0;
        passes[d] <= '0;
      end else if (read[d]) begin
        if (position == LIST_BITS'(LENGTH - 1))
          position <= '0;
        else
          position <= position + 1'b1;
        if (position == '0)
          passes[d] <= passes[d] + 4'd1;
      end
    end
  end

  // credit holds, saturating
  always_ff @(posedge clk) begin
    if (!rst_n || swap)
      holds <= '0;
    else if ((|held) && (holds != 8'hff))
      holds <= holds + 8'd1;
  end

  // captured one cycle late to line up with the flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_delayed <= 1'b0;
      stat_passes <= '0;
      stat_holds <= '0;
    end else begin
      capture_delayed <= capture;
      if (capture_delayed) begin
        stat_passes <= captured_passes;
        stat_holds <= captured_holds;
      end
    end
  end

  always_ff @(posedge clk) begin
    captured_passes <= passes[0];
    captured_holds <= holds;
  end

endmodule
