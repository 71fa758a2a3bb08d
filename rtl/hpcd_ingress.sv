module hpcd_ingress (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              station_rst_n,
  input  logic [4:0]        port_rst_n,

  input  logic              in_valid,
  input  logic              in_sof,
  input  logic [255:0]      in_data,

  output logic              word_valid,
  output logic              word_sof,

  input  logic [6:0]        load_addr,
  input  logic [1:0]        load_bank,
  input  logic              restart,
  input  logic              swap,
  input  logic              decode,
  input  logic [2:0]        pass_limit,
  input  logic [1:0]        swap_bank,
  input  logic              stop,
  input  logic              quiet,
  input  logic              discard,
  input  logic              flush,
  input  logic              capture,
  input  logic              read,
  input  logic [6:0]        read_addr,
  input  logic [1:0]        read_bank,

  output logic [3:0]        ing_valid,
  output logic [3:0][255:0] ing_data,
  output logic [3:0][6:0]   ing_addr,
  output logic [3:0][1:0]   ing_bank,
  output logic [3:0]        ing_restart,
  output logic [3:0]        ing_swap,
  output logic [3:0]        ing_decode,
  output logic [3:0][2:0]   ing_pass_limit,
  output logic [3:0][1:0]   ing_swap_bank,
  output logic [3:0]        ing_stop,
  output logic [3:0]        ing_quiet,
  output logic [3:0]        ing_discard,
  output logic [3:0]        ing_capture,
  output logic [3:0]        ing_read,
  output logic [3:0][6:0]   ing_read_addr,
  output logic [3:0][1:0]   ing_read_bank,
  output logic              xbar_ing_swap,
  output logic              xbar_ing_flush
);

  typedef struct packed {
    logic       valid;
    logic [6:0] addr;
    logic [1:0] bank;
    logic       restart;
    logic       swap;
    logic       decode;
    logic [2:0] pass_limit;
    logic [1:0] swap_bank;
    logic       stop;
    logic       quiet;
    logic       discard;
    logic       capture;
    logic       read;
    logic [6:0] read_addr;
    logic [1:0] read_bank;
  } events_t;

  logic [255:0]      word_data;
  events_t           first_events;
  logic [255:0]      first_data;
  events_t           second_events;
  logic [255:0]      second_data;
  events_t [3:0]     port_events;
  logic [3:0][255:0] port_data;
  logic              first_flush;
  logic              second_flush;

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_sof <= 1'b0;
    end else begin
      word_valid <= in_valid;
      word_sof <= in_valid && in_sof;
    end
  end

  always_ff @(posedge clk) begin
    word_data <= in_data;
  end

  // first station takes the scheduler's events for the word
  // The data of an invalid word is cleared here rather than at the input
  // register, to keep in_valid off a select of all 256 bits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_events <= '0;
      first_data <= '0;
      first_flush <= 1'b0;
    end else begin
      first_events.valid <= word_valid;
      first_events.addr <= load_addr;
      first_events.bank <= load_bank;
      first_events.restart <= restart;
      first_events.swap <= swap;
      first_events.decode <= decode;
      first_events.pass_limit <= pass_limit;
      first_events.swap_bank <= swap_bank;
      first_events.stop <= stop;
      first_events.quiet <= quiet;
      first_events.discard <= discard;
      first_events.capture <= capture;
      first_events.read <= read;
      first_events.read_addr <= read_addr;
      first_events.read_bank <= read_bank;
      first_data <= word_valid ? word_data : '0;
      first_flush <= flush;
    end
  end

  always_ff @(posedge clk) begin
    if (!station_rst_n) begin
      second_events <= '0;
      second_data <= '0;
      second_flush <= 1'b0;
    end else begin
      second_events <= first_events;
      second_data <= first_data;
      second_flush <= first_flush;
    end
  end

  // port registers, one set and one reset copy for every partition
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (!port_rst_n[slice]) begin
        port_events[slice] <= '0;
        port_data[slice] <= '0;
      end else begin
        port_events[slice] <= second_events;
        port_data[slice] <= second_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n[4]) begin
      xbar_ing_swap <= 1'b0;
      xbar_ing_flush <= 1'b0;
    end else begin
      xbar_ing_swap <= second_events.swap;
      xbar_ing_flush <= second_flush;
    end
  end

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      ing_valid[slice] = port_events[slice].valid;
      ing_data[slice] = port_data[slice];
      ing_addr[slice] = port_events[slice].addr;
      ing_bank[slice] = port_events[slice].bank;
      ing_restart[slice] = port_events[slice].restart;
      ing_swap[slice] = port_events[slice].swap;
      ing_decode[slice] = port_events[slice].decode;
      ing_pass_limit[slice] = port_events[slice].pass_limit;
      ing_swap_bank[slice] = port_events[slice].swap_bank;
      ing_stop[slice] = port_events[slice].stop;
      ing_quiet[slice] = port_events[slice].quiet;
      ing_discard[slice] = port_events[slice].discard;
      ing_capture[slice] = port_events[slice].capture;
      ing_read[slice] = port_events[slice].read;
      ing_read_addr[slice] = port_events[slice].read_addr;
      ing_read_bank[slice] = port_events[slice].read_bank;
    end
  end

endmodule
