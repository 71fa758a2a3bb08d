module hpcd_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        flush,
  input  logic        in_valid,
  input  logic [7:0]  in_component,
  input  logic [17:0] in_syndrome,
  input  logic [6:0]  in_time,
  output logic        out_valid,
  output logic [7:0]  out_component,
  output logic [6:0]  out_time,
  output logic [1:0]  out_count,
  output logic [7:0]  out_position0,
  output logic [7:0]  out_position1,
  output logic        out_nonzero
);

  import hpcd_pkg::gf_mul;
  import hpcd_pkg::gf_alpha;

  // bit b is the trace of alpha^b
  function automatic logic [8:0] build_trace_mask();
    logic [8:0] mask;
    logic [8:0] power;
    logic [8:0] sum;
    for (int b = 0; b < 9; b++) begin
      power = 9'(1 << b);
      sum = '0;
      for (int i = 0; i < 9; i++) begin
        sum = sum ^ power;
        power = gf_mul(power, power);
      end
      mask[b] = sum[0];
    end
    return mask;
  endfunction

  // column b is the half-trace of alpha^b, x + x^4 + x^16 + x^64 + x^256
  function automatic logic [9*9-1:0] build_half_trace_columns();
    logic [9*9-1:0] columns;
    logic [8:0] power;
    logic [8:0] sum;
    for (int b = 0; b < 9; b++) begin
      power = 9'(1 << b);
      sum = '0;
      for (int i = 0; i < 5; i++) begin
        sum = sum ^ power;
        power = gf_mul(gf_mul(power, power), gf_mul(power, power));
      end
      columns[b*9 +: 9] = sum;
    end
    return columns;
  endfunction

  localparam logic [8:0] TRACE_MASK = build_trace_mask();
  localparam logic [9*9-1:0] HALF_TRACE_COLUMNS = build_half_trace_columns();

  // for the odd field degree, z = half_trace(c) solves z^2 + z = c whenever the trace of c is 0
  function automatic logic [8:0] half_trace(input logic [8:0] value);
    logic [8:0] sum;
    sum = '0;
    for (int b = 0; b < 9; b++)
      if (value[b])
        sum = sum ^ HALF_TRACE_COLUMNS[b*9 +: 9];
    return sum;
  endfunction

  logic        stage1_valid;
  logic [7:0]  stage1_component;
  logic [6:0]  stage1_time;
  logic [8:0]  stage1_syndrome1;
  logic [8:0]  stage1_syndrome3;

  logic [8:0]  inverse_cube;
  logic [8:0]  own_locator;

  logic        stage2_valid;
  logic [7:0]  stage2_component;
  logic [6:0]  stage2_time;
  logic [8:0]  stage2_syndrome1;
  logic [8:0]  stage2_syndrome3;
  logic [8:0]  stage2_inverse_cube;
  logic [8:0]  stage2_own_locator;
  logic        stage2_nonzero;

  logic [8:0]  quadratic;
  logic [8:0]  root;

  logic        stage3_valid;
  logic [7:0]  stage3_component;
  logic [6:0]  stage3_time;
  logic [8:0]  stage3_syndrome1;
  logic [8:0]  stage3_root;
  logic [8:0]  stage3_own_locator;
  logic        stage3_nonzero;
  logic        stage3_failed;

  logic [8:0]  locator_first;
  logic [8:0]  locator_second;
  logic        hits_own;

  logic        stage4_valid;
  logic [7:0]  stage4_component;
  logic [6:0]  stage4_time;
  logic [8:0]  stage4_locator_first;
  logic [8:0]  stage4_locator_second;
  logic        stage4_single;
  logic        stage4_nonzero;
  logic        stage4_failed;

  logic [8:0]  exponent_first;
  logic [8:0]  exponent_second;
  logic        outside;
  logic [1:0]  count;

  // read capture
  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      stage1_valid <= 1'b0;
    else if (advance)
      stage1_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage1_component <= in_component;
      stage1_time <= in_time;
      stage1_syndrome1 <= in_syndrome[8:0];
      stage1_syndrome3 <= in_syndrome[17:9];
    end
  end

  // inverse cube and own locator
  hpcd_gf_inverse_cube u_inverse_cube (
    .element(stage1_syndrome1),
    .result(inverse_cube)
  );

  assign own_locator = gf_alpha({1'b0, stage1_component});

  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      stage2_valid <= 1'b0;
    else if (advance)
      stage2_valid <= stage1_valid;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage2_component <= stage1_component;
      stage2_time <= stage1_time;
      stage2_syndrome1 <= stage1_syndrome1;
      stage2_syndrome3 <= stage1_syndrome3;
      stage2_inverse_cube <= inverse_cube;
      stage2_own_locator <= own_locator;
      stage2_nonzero <= |{stage1_syndrome3, stage1_syndrome1};
    end
  end

  // quadratic c = S3 / S1^3 + 1 and its root
  // a zero S1 gives c = 1, whose trace is 1, and needs no test of its own
  assign quadratic = gf_mul(stage2_syndrome3, stage2_inverse_cube) ^ 9'h001;
  assign root = half_trace(quadratic);

  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      stage3_valid <= 1'b0;
    else if (advance)
      stage3_valid <= stage2_valid;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage3_component <= stage2_component;
      stage3_time <= stage2_time;
      stage3_syndrome1 <= stage2_syndrome1;
      stage3_root <= root;
      stage3_own_locator <= stage2_own_locator;
      stage3_nonzero <= stage2_nonzero;
      stage3_failed <= ^(quadratic & TRACE_MASK);
    end
  end

  // error locators
  // the root z + 1 is used because with one error (c = 0, z = 0) the first locator is then S1 and the second is 0
  assign locator_first = gf_mul(stage3_syndrome1, stage3_root ^ 9'h001);
  assign locator_second = locator_first ^ stage3_syndrome1;
  assign hits_own = (locator_first == stage3_own_locator) || (locator_second == stage3_own_locator);

  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      stage4_valid <= 1'b0;
    else if (advance)
      stage4_valid <= stage3_valid;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage4_component <= stage3_component;
      stage4_time <= stage3_time;
      stage4_locator_first <= locator_first;
      stage4_locator_second <= locator_second;
      stage4_single <= stage3_root == 9'h000;
      stage4_nonzero <= stage3_nonzero;
      stage4_failed <= stage3_failed || hits_own;
    end
  end

  // positions and count
  hpcd_gf_log u_log_first (
    .element(stage4_locator_first),
    .exponent(exponent_first)
  );

  hpcd_gf_log u_log_second (
    .element(stage4_locator_second),
    .exponent(exponent_second)
  );

  assign outside = exponent_first[8] || (!stage4_single && exponent_second[8]);

  always_comb begin
    if (stage4_failed || outside)
      count = 2'd0;
    else if (stage4_single)
      count = 2'd1;
    else
      count = 2'd2;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      out_valid <= 1'b0;
    else if (advance)
      out_valid <= stage4_valid;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_component <= stage4_component;
      out_time <= stage4_time;
      out_count <= count;
      out_position0 <= exponent_first[7:0];
      out_position1 <= exponent_second[7:0];
      out_nonzero <= stage4_nonzero;
    end
  end

endmodule
