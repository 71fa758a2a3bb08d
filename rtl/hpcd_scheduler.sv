module hpcd_scheduler (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       word_valid,
  input  logic       word_sof,
  input  logic       read_valid,

  input  logic       config_decode,
  input  logic       config_early_stop,
  input  logic [2:0] config_pass_limit,

  input  logic [3:0] stat_zero,
  input  logic       stat_busy,

  output logic [6:0] load_addr,
  output logic [1:0] load_bank,
  output logic       restart,
  output logic       swap,
  output logic       decode,
  output logic [2:0] pass_limit,
  output logic [1:0] swap_bank,
  output logic       stop,
  output logic       quiet,
  output logic       discard,
  output logic       flush,
  output logic       capture,
  output logic       read,
  output logic [6:0] read_addr,
  output logic [1:0] read_bank,

  output logic       return_start,
  output logic       return_whole,
  output logic       capture_done,
  output logic       capture_decoded
);

  // bank ages in cycles, saturating at the reuse limit
  localparam logic [8:0] REUSE_AGE = 9'd257;
  localparam logic [8:0] FOLLOWING_REUSE_AGE = 9'd129;

  // from a slot start to its unload, all counted at the input register
  localparam logic [8:0] UNLOAD_DELAY = 9'd259;

  // window events, counted from the swap
  localparam logic [7:0] STOP_COUNT = 8'd115;
  localparam logic [7:0] DISCARD_COUNT = 8'd122;
  localparam logic [7:0] FLUSH_COUNT = 8'd124;
  localparam logic [7:0] CAPTURE_COUNT = 8'd128;

  // status at the top's input registers reflects the new decoding set from
  // this count on, if a slice takes at most three cycles to report it
  localparam logic [7:0] SETTLED_COUNT = 8'd9;

  logic            active;
  logic [6:0]      offset;
  logic            wrapped;
  logic [1:0]      bank;
  logic            whole;
  logic            broken_next;
  logic [2:0][8:0] bank_age;
  logic [8:0]      now;
  logic [8:0]      due;
  logic            slot_decode;
  logic            slot_early_stop;
  logic [2:0]      slot_pass_limit;

  logic [2:0]      bank_free;
  logic [2:0]      bank_settled;
  logic [1:0]      next_bank;
  logic            next_bank_free;
  logic            previous_bank_settled;
  logic            reuse_ready;
  logic            first;
  logic            boundary;
  logic            rephase;
  logic            refused;
  logic            start;

  // slot tracking
  assign next_bank = (bank == 2'd2) ? 2'd0 : bank + 2'd1;

  always_comb begin
    case (bank)
      2'd0: begin
        next_bank_free = bank_free[1];
        previous_bank_settled = bank_settled[2];
      end
      2'd1: begin
        next_bank_free = bank_free[2];
        previous_bank_settled = bank_settled[0];
      end
      default: begin
        next_bank_free = bank_free[0];
        previous_bank_settled = bank_settled[1];
      end
    endcase
  end

  // a re-phase must also leave the following regular boundary a free bank
  assign reuse_ready = next_bank_free && previous_bank_settled;

  assign first = !active && word_valid;
  assign boundary = active && wrapped;
  assign rephase = active && !wrapped && word_sof && reuse_ready;
  assign refused = active && !wrapped && word_sof && !reuse_ready;
  assign start = first || boundary || rephase;

  assign restart = start;
  assign load_addr = start ? 7'd0 : offset;
  assign load_bank = start ? next_bank : bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      offset <= 7'd0;
      wrapped <= 1'b0;
      bank <= 2'd2;
      whole <= 1'b0;
      broken_next <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      offset <= 7'd1;
      wrapped <= 1'b0;
      bank <= next_bank;
      whole <= word_sof && !broken_next;
      broken_next <= 1'b0;
    end else if (active) begin
      offset <= offset + 7'd1;
      wrapped <= offset == 7'd127;
      whole <= whole && word_valid && !word_sof;
      broken_next <= broken_next || refused;
    end
  end

  // ages are compared a cycle ahead, so each flag matches the current age
  always_ff @(posedge clk) begin
    for (int index = 0; index < 3; index++) begin
      if (!rst_n) begin
        bank_age[index] <= REUSE_AGE;
        bank_free[index] <= 1'b1;
        bank_settled[index] <= 1'b1;
      end else if (start && next_bank == 2'(index)) begin
        bank_age[index] <= 9'd1;
        bank_free[index] <= 1'b0;
        bank_settled[index] <= 1'b0;
      end else begin
        if (bank_age[index] != REUSE_AGE) begin
          bank_age[index] <= bank_age[index] + 9'd1;
        end
        bank_free[index] <= bank_age[index] >= REUSE_AGE - 9'd1;
        bank_settled[index] <= bank_age[index] >= FOLLOWING_REUSE_AGE - 9'd1;
      end
    end
  end

  // configuration for the window that opens during the slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_decode <= 1'b0;
      slot_early_stop <= 1'b0;
      slot_pass_limit <= 3'd0;
    end else if (start) begin
      slot_decode <= config_decode;
      slot_early_stop <= config_early_stop;
      slot_pass_limit <= config_pass_limit;
    end
  end

  // swap, one cycle after the regular end of a slot
  logic       swap_pending;
  logic [1:0] swap_pending_bank;
  logic       swap_pending_whole;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_pending <= 1'b0;
      swap_pending_bank <= 2'd0;
      swap_pending_whole <= 1'b0;
    end else begin
      swap_pending <= boundary;
      swap_pending_bank <= bank;
      swap_pending_whole <= whole;
    end
  end

  assign swap = swap_pending;
  assign decode = swap_pending && swap_pending_whole && slot_decode;
  assign pass_limit = swap_pending ? slot_pass_limit : 3'd0;
  assign swap_bank = swap_pending ? swap_pending_bank : 2'd0;

  // decoding window
  logic       window_open;
  logic [7:0] window_count;
  logic       window_decode;
  logic       window_early_stop;

  assign stop = window_open && window_count == STOP_COUNT;
  assign discard = window_open && window_count == DISCARD_COUNT;
  assign flush = window_open && window_count == FLUSH_COUNT;
  assign capture = window_open && window_count == CAPTURE_COUNT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_open <= 1'b0;
      window_count <= 8'd0;
      window_decode <= 1'b0;
      window_early_stop <= 1'b0;
    end else if (swap_pending) begin
      window_open <= 1'b1;
      window_count <= 8'd1;
      window_decode <= decode;
      window_early_stop <= slot_early_stop;
    end else if (capture) begin
      window_open <= 1'b0;
    end else if (window_open) begin
      window_count <= window_count + 8'd1;
    end
  end

  // early stop
  logic [3:0] zero;
  logic       busy;
  logic       settled;
  logic       watching;
  logic [2:0] settled_run;
  logic       quiet_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero <= 4'd0;
      busy <= 1'b0;
    end else begin
      zero <= stat_zero;
      busy <= stat_busy;
    end
  end

  assign settled = zero == 4'hf && !busy;
  assign watching = window_open && window_decode && window_early_stop && !quiet_sent && window_count >= SETTLED_COUNT && window_count < STOP_COUNT;
  assign quiet = watching && settled && settled_run == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settled_run <= 3'd0;
      quiet_sent <= 1'b0;
    end else begin
      settled_run <= (watching && settled) ? settled_run + 3'd1 : 3'd0;
      quiet_sent <= !swap_pending && (quiet_sent || quiet);
    end
  end

  // status of a capture reaches the top's input registers 7 cycles later
  logic [6:0] capture_line;
  logic [6:0] capture_decoded_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_line <= 7'd0;
      capture_decoded_line <= 7'd0;
    end else begin
      capture_line <= {capture_line[5:0], capture};
      capture_decoded_line <= {capture_decoded_line[5:0], capture && window_decode};
    end
  end

  assign capture_done = capture_line[6];
  assign capture_decoded = capture_decoded_line[6];

  // ended slots waiting for their unload, four at most
  logic [3:0]      pending_valid;
  logic [3:0][8:0] pending_due;
  logic [3:0][1:0] pending_bank;
  logic [3:0]      pending_whole;
  logic [1:0]      pending_next;
  logic            head_due;
  logic            next_due;
  logic [1:0]      pending_write;
  logic [1:0]      pending_read;
  logic            push;
  logic            pop;

  assign push = start && active;

  // the due compare is made a cycle ahead, for the entry that will then be the head
  assign pending_next = pending_read + 2'd1;
  assign head_due = pending_valid[pending_read] && pending_due[pending_read] == now + 9'd1;
  assign next_due = pending_valid[pending_next] && pending_due[pending_next] == now + 9'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= 9'd0;
      due <= 9'd0;
    end else begin
      now <= now + 9'd1;
      if (start) begin
        due <= now + UNLOAD_DELAY;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 4'd0;
      pending_due <= '0;
      pending_bank <= '0;
      pending_whole <= 4'd0;
      pending_write <= 2'd0;
      pending_read <= 2'd0;
      pop <= 1'b0;
    end else begin
      // an entry pushed now is due at least 131 cycles later
      pop <= pop ? next_due : head_due;
      if (pop) begin
        pending_valid[pending_read] <= 1'b0;
        pending_read <= pending_next;
      end
      if (push) begin
        pending_valid[pending_write] <= 1'b1;
        pending_due[pending_write] <= due;
        pending_bank[pending_write] <= bank;
        pending_whole[pending_write] <= boundary && whole;
        pending_write <= pending_write + 2'd1;
      end
    end
  end

  // unload, one read for every valid word, 259 cycles after it was loaded
  logic [6:0] unload_addr;
  logic [1:0] unload_bank;

  assign read = read_valid;
  assign read_addr = pop ? 7'd0 : unload_addr;
  assign read_bank = pop ? pending_bank[pending_read] : unload_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unload_addr <= 7'd0;
      unload_bank <= 2'd0;
    end else begin
      unload_addr <= read_addr + 7'd1;
      unload_bank <= read_bank;
    end
  end

  // the output register takes the unload's first word 10 cycles later
  logic [8:0] return_line;
  logic [8:0] return_whole_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_line <= 9'd0;
      return_whole_line <= 9'd0;
    end else begin
      return_line <= {return_line[7:0], pop};
      return_whole_line <= {return_whole_line[7:0], pop && pending_whole[pending_read]};
    end
  end

  assign return_start = return_line[8];
  assign return_whole = return_whole_line[8];

endmodule
