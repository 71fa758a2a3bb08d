module hpcd_slice_flip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  bank,
  input  logic        flip_valid,
  input  logic [6:0]  flip_addr,
  input  logic [5:0]  flip_bit,
  output logic        read,
  output logic [1:0]  read_bank,
  output logic [6:0]  read_addr,
  output logic        write,
  output logic [1:0]  write_bank,
  output logic [6:0]  write_addr,
  output logic [63:0] write_mask,
  output logic        busy
);

  logic       merge;
  logic [5:0] write_bit;

  // a flip to the word being written joins that write, so the word is never read while it is written
  assign merge = flip_valid && write && (flip_addr == write_addr);
  assign read = flip_valid && !merge;
  assign read_bank = bank;
  assign read_addr = flip_addr;
  assign write_mask = (64'd1 << write_bit) ^ ({64{merge}} & (64'd1 << flip_bit));

  always_ff @(posedge clk) begin
    if (!rst_n)
      write <= 1'b0;
    else
      write <= read;
  end

  always_ff @(posedge clk) begin
    write_bank <= bank;
    write_addr <= flip_addr;
    write_bit <= flip_bit;
  end

  assign busy = flip_valid || write;

endmodule
