module hpcd_slice_banks (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        store_valid,
  input  logic [63:0] store_data,
  input  logic [6:0]  store_addr,
  input  logic [1:0]  store_bank,
  input  logic        flip_read,
  input  logic [1:0]  flip_read_bank,
  input  logic [6:0]  flip_read_addr,
  input  logic        flip_write,
  input  logic [1:0]  flip_write_bank,
  input  logic [6:0]  flip_write_addr,
  input  logic [63:0] flip_write_mask,
  input  logic        unload,
  input  logic [6:0]  unload_addr,
  input  logic [1:0]  unload_bank,
  output logic [63:0] egr_data
);

  logic        delay_valid;
  logic [63:0] delay_data;
  logic [6:0]  delay_addr;
  logic [1:0]  delay_bank;
  logic        write_valid;
  logic [63:0] write_data;
  logic [6:0]  write_addr;
  logic [1:0]  write_bank;
  logic        unload_delayed;
  logic [1:0]  unload_bank_delayed;
  logic [63:0] read_data [3];
  logic [63:0] unload_data;

  // Words are written three cycles after the fold stage, so that a slot that re-phases by even one
  // cycle writes each word after the previous frame in the same bank has unloaded it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      delay_valid <= store_valid;
      write_valid <= delay_valid;
    end
  end

  always_ff @(posedge clk) begin
    delay_data <= store_data;
    delay_addr <= store_addr;
    delay_bank <= store_bank;
    write_data <= delay_data;
    write_addr <= delay_addr;
    write_bank <= delay_bank;
  end

  // loading bank writes words, decoding bank flips bits, unloading bank is read out
  for (genvar i = 0; i < 3; i++) begin : g_bank
    logic store_here;
    logic flip_write_here;
    logic unload_here;
    logic flip_read_here;

    assign store_here = write_valid && (write_bank == 2'(i));
    assign flip_write_here = flip_write && (flip_write_bank == 2'(i));
    assign unload_here = unload && (unload_bank == 2'(i));
    assign flip_read_here = flip_read && (flip_read_bank == 2'(i));

    hpcd_sram_128x64 u_sram (
      .clk(clk),
      .scan_en(scan_en),
      .read_enable(unload_here || flip_read_here),
      .read_addr(unload_here ? unload_addr : flip_read_addr),
      .read_data(read_data[i]),
      .write_enable(store_here || flip_write_here),
      .write_addr(store_here ? write_addr : flip_write_addr),
      .write_data(store_here ? write_data : ~read_data[i]),
      .write_mask(store_here ? 64'hffff_ffff_ffff_ffff : flip_write_mask)
    );
  end

  // unload
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unload_delayed <= 1'b0;
    end else begin
      unload_delayed <= unload;
    end
  end

  always_comb begin
    case (unload_bank_delayed)
      2'd0: unload_data = read_data[0];
      2'd1: unload_data = read_data[1];
      2'd2: unload_data = read_data[2];
      default: unload_data = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    unload_bank_delayed <= unload_bank;
    egr_data <= unload_delayed ? unload_data : 64'd0;
  end

endmodule
