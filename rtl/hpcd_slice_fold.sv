module hpcd_slice_fold (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [1:0]        slice_id,
  input  logic              word_valid,
  input  logic [255:0]      word_data,
  input  logic [6:0]        word_addr,
  input  logic [1:0]        word_bank,
  input  logic              word_restart,
  output logic              stage_valid,
  output logic [63:0]       stage_data,
  output logic [6:0]        stage_addr,
  output logic [1:0]        stage_bank,
  output logic              load_enable,
  output logic              load_restart,
  output logic [64*18-1:0]  load_terms
);

  localparam int GROUPS = 8;
  localparam int GROUP_SIZE = 256 / GROUPS;

  // entry b has bit b of H(x) at bit x, so it masks the positions that feed syndrome bit b
  function automatic logic [18*256-1:0] build_masks();
    logic [18*256-1:0] masks;
    logic [17:0] contribution;
    for (int x = 0; x < 256; x++) begin
      contribution = hpcd_pkg::gf_h(8'(x));
      for (int b = 0; b < 18; b++)
        masks[b*256 + x] = contribution[b];
    end
    return masks;
  endfunction

  localparam logic [18*256-1:0] MASKS = build_masks();

  logic              owns_high_row;
  logic [127:0]      at_or_above;
  logic [127:0]      at;
  logic [255:0]      low_row;
  logic [255:0]      pad;
  logic [255:0]      row_bits;
  logic [63:0]       own_data;
  logic [63:0]       own_high;
  logic [7:0]        low_index;
  logic [7:0]        high_index;
  logic [17:0]       low_syndrome;
  logic [17:0]       high_syndrome;
  logic [GROUPS*18-1:0] partial;

  logic              stage_restart;
  logic              stage_row_valid;
  logic [5:0]        stage_row;
  logic [63:0]       stage_high;
  logic [17:0]       stage_low_syndrome;
  logic [17:0]       stage_high_syndrome;
  logic [GROUPS*18-1:0] stage_partial;

  logic [17:0]       row_sum;
  logic [63:0]       stage_pad;

  // slices 0 and 1 own rows w, slices 2 and 3 rows 255-w
  assign owns_high_row = slice_id[1];

  assign at_or_above = {128{1'b1}} << word_addr;
  assign at = 128'd1 << word_addr;

  // position p is in row w when min(p, 255-p) is above w for p < 128, or below w otherwise
  for (genvar p = 0; p < 256; p++) begin : g_position
    if (p < 128) begin : g_low_half
      assign low_row[p] = at_or_above[p] && !at[p];
      assign pad[p] = 1'b0;
    end else begin : g_high_half
      assign low_row[p] = !at_or_above[255 - p];
      assign pad[p] = at[255 - p];
    end
    assign row_bits[p] = word_data[p] & (owns_high_row ? !(low_row[p] || pad[p]) : low_row[p]);
  end

  // row fold, first half: one partial sum per group of positions
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    for (genvar b = 0; b < 18; b++) begin : g_bit
      assign partial[g*18 + b] = ^(row_bits[g*GROUP_SIZE +: GROUP_SIZE] & MASKS[b*256 + g*GROUP_SIZE +: GROUP_SIZE]);
    end
  end

  // column fold operands
  assign own_data = word_data[64*slice_id +: 64];
  assign own_high = ~low_row[64*slice_id +: 64];
  assign low_index = {1'b0, word_addr};
  assign high_index = {1'b1, ~word_addr};

  for (genvar b = 0; b < 18; b++) begin : g_row_syndrome
    assign low_syndrome[b] = MASKS[b*256 + int'(low_index)];
    assign high_syndrome[b] = MASKS[b*256 + int'(high_index)];
  end

  // fold stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_restart <= 1'b0;
      stage_row_valid <= 1'b0;
    end else begin
      stage_valid <= word_valid;
      stage_restart <= word_restart;
      stage_row_valid <= word_valid && (word_addr[6] == ^slice_id);
    end
  end

  always_ff @(posedge clk) begin
    stage_data <= own_data;
    stage_addr <= word_addr;
    stage_bank <= word_bank;
    stage_row <= owns_high_row ? ~word_addr[5:0] : word_addr[5:0];
    stage_high <= own_high;
    stage_low_syndrome <= low_syndrome;
    stage_high_syndrome <= high_syndrome;
    stage_partial <= partial;
  end

  // row fold, second half
  always_comb begin
    row_sum = '0;
    for (int g = 0; g < GROUPS; g++)
      row_sum = row_sum ^ stage_partial[g*18 +: 18];
  end

  // the pad sits at position 255-w, which is in slices 2 and 3
  for (genvar b = 0; b < 64; b++) begin : g_pad
    assign stage_pad[b] = slice_id[1] && ({slice_id[0], 6'(b)} == ~stage_addr);
  end

  // loading set update terms, one per owned component
  for (genvar c = 0; c < 64; c++) begin : g_term
    logic column_low;
    logic column_high;
    logic row_hit;
    assign column_low = stage_valid && stage_data[c] && !stage_high[c];
    assign column_high = stage_valid && stage_data[c] && stage_high[c] && !stage_pad[c];
    assign row_hit = stage_row_valid && (stage_row == 6'(c));
    assign load_terms[c*18 +: 18] = ({18{column_low}} & stage_low_syndrome) ^ ({18{column_high}} & stage_high_syndrome) ^ ({18{row_hit}} & row_sum);
  end

  assign load_enable = stage_valid || stage_restart;
  assign load_restart = stage_restart;

endmodule
