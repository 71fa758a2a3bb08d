module hpcd_slice_syndromes #(
  parameter int DECODERS = hpcd_pkg::DECODERS,
  parameter int FOLD_PORTS = hpcd_pkg::FOLD_PORTS,
  parameter int LIST_BITS = $clog2((64 + DECODERS - 1) / DECODERS)
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         load_enable,
  input  logic                         load_restart,
  input  logic [64*18-1:0]             load_terms,
  input  logic                         swap,
  input  logic                         capture,
  input  logic [FOLD_PORTS-1:0]        fold_valid,
  input  logic [6*FOLD_PORTS-1:0]      fold_component,
  input  logic [8*FOLD_PORTS-1:0]      fold_position,
  input  logic [LIST_BITS*DECODERS-1:0] read_position,
  output logic [18*DECODERS-1:0]       read_syndrome,
  output logic                         nonzero,
  output logic                         stat_nonzero
);

  localparam int LOAD_GATES = 8;
  localparam int LOAD_GATE_SIZE = 64 / LOAD_GATES;
  localparam int FLAG_GROUPS = 16;
  localparam int FLAG_GROUP_SIZE = 64 / FLAG_GROUPS;
  localparam int COMBINATIONS = 1 << FOLD_PORTS;

  // entry x is H(x)
  function automatic logic [256*18-1:0] build_table();
    logic [256*18-1:0] entries;
    for (int x = 0; x < 256; x++)
      entries[x*18 +: 18] = hpcd_pkg::gf_h(8'(x));
    return entries;
  endfunction

  localparam logic [256*18-1:0] TABLE = build_table();

  logic [17:0] loading [64];
  logic [17:0] decoding [64];
  logic [FOLD_PORTS*18-1:0] fold_syndrome;
  logic [17:0] combination_sum [COMBINATIONS];
  logic [FLAG_GROUPS-1:0] group_nonzero;
  logic capture_delayed;

  // loading set
  for (genvar g = 0; g < LOAD_GATES; g++) begin : g_load_gate
    logic gated_clk;

    hpcd_clock_gate u_gate (
      .clk(clk),
      .enable(load_enable),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    for (genvar c = g*LOAD_GATE_SIZE; c < (g+1)*LOAD_GATE_SIZE; c++) begin : g_component
      logic [17:0] value;

      always_ff @(posedge gated_clk) begin
        value <= (load_restart ? 18'd0 : value) ^ load_terms[c*18 +: 18];
      end

      assign loading[c] = value;
    end
  end

  // fold write ports
  for (genvar f = 0; f < FOLD_PORTS; f++) begin : g_fold_port
    assign fold_syndrome[f*18 +: 18] = TABLE[int'(fold_position[f*8 +: 8])*18 +: 18];
  end

  // sums of every combination of ports, shared, so that a component only selects one
  always_comb begin
    for (int m = 0; m < COMBINATIONS; m++) begin
      combination_sum[m] = '0;
      for (int f = 0; f < FOLD_PORTS; f++)
        if (m[f])
          combination_sum[m] = combination_sum[m] ^ fold_syndrome[f*18 +: 18];
    end
  end

  // decoding set, one clock gate per component
  for (genvar c = 0; c < 64; c++) begin : g_decoding
    logic [FOLD_PORTS-1:0] hit;
    logic [17:0] value;
    logic [17:0] fold_term;
    logic [17:0] fold_sum;
    logic gated_clk;

    for (genvar f = 0; f < FOLD_PORTS; f++) begin : g_hit
      assign hit[f] = fold_valid[f] && (fold_component[f*6 +: 6] == 6'(c));
    end

    always_comb begin
      fold_term = '0;
      for (int m = 1; m < COMBINATIONS; m++)
        fold_term = fold_term | ({18{hit == FOLD_PORTS'(m)}} & combination_sum[m]);
    end

    assign fold_sum = value ^ fold_term;

    hpcd_clock_gate u_gate (
      .clk(clk),
      .enable(swap || (|hit)),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= swap ? loading[c] : fold_sum;
    end

    assign decoding[c] = value;
  end

  // read ports, each decoder sees only its own components
  for (genvar d = 0; d < DECODERS; d++) begin : g_read_port
    localparam int LENGTH = (64 - d + DECODERS - 1) / DECODERS;
    logic [LIST_BITS-1:0] position;

    assign position = read_position[d*LIST_BITS +: LIST_BITS];

    always_comb begin
      read_syndrome[d*18 +: 18] = '0;
      for (int n = 0; n < LENGTH; n++)
        read_syndrome[d*18 +: 18] = read_syndrome[d*18 +: 18] | ({18{position == LIST_BITS'(n)}} & decoding[d + DECODERS*n]);
    end
  end

  // flag, one cycle behind the decoding set
  for (genvar g = 0; g < FLAG_GROUPS; g++) begin : g_flag
    logic [FLAG_GROUP_SIZE*18-1:0] bits;

    for (genvar c = 0; c < FLAG_GROUP_SIZE; c++) begin : g_member
      assign bits[c*18 +: 18] = decoding[g*FLAG_GROUP_SIZE + c];
    end

    always_ff @(posedge clk) begin
      group_nonzero[g] <= |bits;
    end
  end

  assign nonzero = |group_nonzero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_delayed <= 1'b0;
      stat_nonzero <= 1'b0;
    end else begin
      capture_delayed <= capture;
      if (capture_delayed)
        stat_nonzero <= nonzero;
    end
  end

endmodule
