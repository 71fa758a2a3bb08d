module hpcd_egress (
  input  logic             clk,
  input  logic             line_rst_n,
  input  logic             flag_rst_n,
  input  logic [3:0][3:0]  station_rst_n,

  input  logic             word_valid,
  input  logic             word_sof,
  output logic             read_valid,

  input  logic [3:0][63:0] egr_data,
  input  logic [3:0]       stat_nonzero,
  input  logic             return_start,
  input  logic             return_whole,

  output logic             out_valid,
  output logic             out_sof,
  output logic             out_uncorrectable,
  output logic [255:0]     out_data,

  output logic             frame_returned,
  output logic             frame_flagged
);

  // entry n holds the input register's valid and sof of n cycles ago
  logic [268:1]     valid_line;
  logic [268:1]     sof_line;
  logic [3:0][63:0] return_data;
  logic [3:0][63:0] second_data;
  logic [3:0][63:0] third_data;
  logic [3:0]       nonzero;
  logic             slot_flag;
  logic             returned;
  logic             flag;
  logic             counted;

  always_ff @(posedge clk) begin
    if (!line_rst_n) begin
      valid_line <= '0;
      sof_line <= '0;
    end else begin
      valid_line <= {valid_line[267:1], word_valid};
      sof_line <= {sof_line[267:1], word_sof};
    end
  end

  assign read_valid = valid_line[259];

  // stations, each cleared where no valid word passes, with a reset copy for every
  // station of every slice's return
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (!station_rst_n[0][slice]) begin
        return_data[slice] <= '0;
      end else begin
        return_data[slice] <= valid_line[265] ? egr_data[slice] : '0;
      end

      if (!station_rst_n[1][slice]) begin
        second_data[slice] <= '0;
      end else begin
        second_data[slice] <= valid_line[266] ? return_data[slice] : '0;
      end

      if (!station_rst_n[2][slice]) begin
        third_data[slice] <= '0;
      end else begin
        third_data[slice] <= valid_line[267] ? second_data[slice] : '0;
      end

      if (!station_rst_n[3][slice]) begin
        out_data[64*slice +: 64] <= '0;
      end else begin
        out_data[64*slice +: 64] <= valid_line[268] ? third_data[slice] : '0;
      end
    end
  end

  // slot flag
  always_ff @(posedge clk) begin
    if (!flag_rst_n) begin
      nonzero <= 4'd0;
    end else begin
      nonzero <= stat_nonzero;
    end
  end

  assign flag = return_start ? !return_whole || nonzero != 4'd0 : slot_flag;
  assign counted = valid_line[268] && (return_start || !returned);

  always_ff @(posedge clk) begin
    if (!flag_rst_n) begin
      out_valid <= 1'b0;
      out_sof <= 1'b0;
      out_uncorrectable <= 1'b0;
      slot_flag <= 1'b0;
      returned <= 1'b0;
      frame_returned <= 1'b0;
      frame_flagged <= 1'b0;
    end else begin
      out_valid <= valid_line[268];
      out_sof <= sof_line[268];
      out_uncorrectable <= valid_line[268] && flag;
      slot_flag <= flag;
      returned <= (returned && !return_start) || valid_line[268];
      frame_returned <= counted;
      frame_flagged <= counted && flag;
    end
  end

endmodule
