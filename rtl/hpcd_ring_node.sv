module hpcd_ring_node (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic [59:0] counters,
  input  logic        core_ready_rise,
  input  logic        flagged,
  output logic        config_send,
  output logic [4:0]  config_value
);

  localparam logic [7:0] ADDRESS_CONTROL = 8'h00;
  localparam logic [7:0] ADDRESS_PASS_LIMIT = 8'h01;
  localparam logic [7:0] ADDRESS_FRAMES_LOW = 8'h02;
  localparam logic [7:0] ADDRESS_FRAMES_HIGH = 8'h03;
  localparam logic [7:0] ADDRESS_UNCORRECTABLE_LOW = 8'h04;
  localparam logic [7:0] ADDRESS_UNCORRECTABLE_HIGH = 8'h05;
  localparam logic [7:0] ADDRESS_CORRECTED_LOW = 8'h06;
  localparam logic [7:0] ADDRESS_CORRECTED_HIGH = 8'h07;
  localparam logic [7:0] ADDRESS_LAST_PASSES = 8'h08;
  localparam logic [7:0] ADDRESS_LAST_HOLDS = 8'h09;
  localparam logic [7:0] ADDRESS_REVISION = 8'h0A;
  localparam logic [7:0] ADDRESS_STATUS = 8'h0B;

  // release 1.4
  localparam logic [7:0] REVISION = 8'h14;

  logic        in_valid;
  logic [7:0]  in_data;
  logic [2:0]  run_length;
  logic        header_write;
  logic        header_here;
  logic [7:0]  address;
  logic [2:0]  data;
  logic [1:0]  control;
  logic [2:0]  pass_limit;
  logic [7:0]  frames_high;
  logic [7:0]  uncorrectable_high;
  logic [7:0]  corrected_high;
  logic        started;
  logic        status_flagged;
  logic [7:0]  revision;

  logic [15:0] frames;
  logic [15:0] uncorrectable;
  logic [15:0] corrected;
  logic [3:0]  last_passes;
  logic [7:0]  last_holds;
  logic        header_byte;
  logic        address_byte;
  logic        data_byte;
  logic        read_here;
  logic        read_done;
  logic        write_here;
  logic [7:0]  read_value;
  logic [7:0]  forward_data;

  assign frames = counters[15:0];
  assign uncorrectable = counters[31:16];
  assign corrected = counters[47:32];
  assign last_passes = counters[51:48];
  assign last_holds = counters[59:52];

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_data <= 8'h00;
    end else begin
      in_valid <= ring_in_valid;
      in_data <= ring_in_valid ? ring_in_data : 8'h00;
    end
  end

  // packet framing
  assign header_byte = in_valid && run_length == 3'd0;
  assign address_byte = in_valid && run_length == 3'd1;
  assign data_byte = in_valid && run_length == 3'd2;
  assign read_here = data_byte && header_here && !header_write;
  // a read's clear and snapshot wait for the idle cycle after the data byte, which this edge
  // samples, because a longer run is forwarded but never executed
  assign read_done = read_here && !ring_in_valid;
  assign write_here = !in_valid && run_length == 3'd3 && header_here && header_write;

  // the reset counts as idle, so a packet may start in the first cycle after it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_length <= 3'd0;
      header_write <= 1'b0;
      header_here <= 1'b0;
      address <= 8'h00;
      data <= 3'd0;
    end else begin
      if (!in_valid) begin
        run_length <= 3'd0;
      end else if (run_length != 3'd4) begin
        run_length <= run_length + 3'd1;
      end
      if (header_byte) begin
        header_write <= in_data[7];
        header_here <= in_data[6:0] == 7'd0;
      end
      if (address_byte) begin
        address <= in_data;
      end
      if (data_byte) begin
        data <= in_data[2:0];
      end
    end
  end

  hpcd_tie_cells #(
    .WIDTH(8),
    .VALUE(REVISION)
  ) u_revision (
    .value(revision)
  );

  // register reads
  always_comb begin
    case (address)
      ADDRESS_CONTROL: read_value = {6'd0, control};
      ADDRESS_PASS_LIMIT: read_value = {5'd0, pass_limit};
      ADDRESS_FRAMES_LOW: read_value = frames[7:0];
      ADDRESS_FRAMES_HIGH: read_value = frames_high;
      ADDRESS_UNCORRECTABLE_LOW: read_value = uncorrectable[7:0];
      ADDRESS_UNCORRECTABLE_HIGH: read_value = uncorrectable_high;
      ADDRESS_CORRECTED_LOW: read_value = corrected[7:0];
      ADDRESS_CORRECTED_HIGH: read_value = corrected_high;
      ADDRESS_LAST_PASSES: read_value = {4'd0, last_passes};
      ADDRESS_LAST_HOLDS: read_value = last_holds;
      ADDRESS_REVISION: read_value = revision;
      ADDRESS_STATUS: read_value = {7'd0, status_flagged};
      default: read_value = 8'h00;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames_high <= 8'h00;
      uncorrectable_high <= 8'h00;
      corrected_high <= 8'h00;
    end else if (read_done) begin
      if (address == ADDRESS_FRAMES_LOW) begin
        frames_high <= frames[15:8];
      end
      if (address == ADDRESS_UNCORRECTABLE_LOW) begin
        uncorrectable_high <= uncorrectable[15:8];
      end
      if (address == ADDRESS_CORRECTED_LOW) begin
        corrected_high <= corrected[15:8];
      end
    end
  end

  // the set wins over the clear, so a flag that arrives during a read is left for the next read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_flagged <= 1'b0;
    end else if (flagged) begin
      status_flagged <= 1'b1;
    end else if (read_done && address == ADDRESS_STATUS) begin
      status_flagged <= 1'b0;
    end
  end

  // register writes, executed once the idle cycle confirms the length
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control <= 2'b11;
      pass_limit <= 3'd0;
    end else if (write_here) begin
      if (address == ADDRESS_CONTROL) begin
        control <= data[1:0];
      end
      if (address == ADDRESS_PASS_LIMIT) begin
        pass_limit <= data[2:0];
      end
    end
  end

  // configuration to the core
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      config_send <= 1'b0;
    end else begin
      started <= 1'b1;
      config_send <= !started || core_ready_rise || (write_here && address <= ADDRESS_PASS_LIMIT);
    end
  end

  assign config_value = {pass_limit, control};

  // forwarding, with the hop count of every header decremented
  always_comb begin
    if (header_byte) begin
      forward_data = {in_data[7], in_data[6:0] - 7'd1};
    end else if (read_here) begin
      forward_data = read_value;
    end else begin
      forward_data = in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'h00;
    end else begin
      ring_out_valid <= in_valid;
      ring_out_data <= forward_data;
    end
  end

endmodule
