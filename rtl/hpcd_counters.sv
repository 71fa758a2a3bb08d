module hpcd_counters (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            frame_returned,
  input  logic            frame_flagged,
  input  logic            capture_done,
  input  logic            capture_decoded,
  input  logic            core_ready,

  input  logic [2:0]      stat_accepted,
  input  logic [3:0]      stat_passes,
  input  logic [3:0][7:0] stat_holds,

  output logic            counters_send,
  output logic [59:0]     counters
);

  logic [2:0]      accepted;
  logic [3:0]      passes;
  logic [3:0][7:0] holds;
  logic [15:0]     frames;
  logic [15:0]     uncorrectable;
  logic [15:0]     corrected;
  logic [3:0]      last_passes;
  logic [7:0]      last_holds;
  logic            ready_seen;
  logic [9:0]      hold_sum;
  logic [7:0]      hold_total;
  logic            capture_ready;
  logic            capture_ready_decoded;

  // status from the partitions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= 3'd0;
      passes <= 4'd0;
      holds <= '0;
    end else begin
      accepted <= stat_accepted;
      passes <= stat_passes;
      holds <= stat_holds;
    end
  end

  // the slices hold their status until the next capture, so the sum may take a cycle of its own
  assign hold_sum = {2'd0, holds[0]} + {2'd0, holds[1]} + {2'd0, holds[2]} + {2'd0, holds[3]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_total <= 8'd0;
      capture_ready <= 1'b0;
      capture_ready_decoded <= 1'b0;
    end else begin
      hold_total <= (hold_sum > 10'd255) ? 8'd255 : hold_sum[7:0];
      capture_ready <= capture_done;
      capture_ready_decoded <= capture_done && capture_decoded;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames <= 16'd0;
      uncorrectable <= 16'd0;
      corrected <= 16'd0;
      last_passes <= 4'd0;
      last_holds <= 8'd0;
    end else begin
      if (frame_returned) begin
        frames <= frames + 16'd1;
      end
      if (frame_flagged) begin
        uncorrectable <= uncorrectable + 16'd1;
      end
      corrected <= corrected + {13'd0, accepted};
      if (capture_ready_decoded) begin
        last_passes <= passes;
        last_holds <= hold_total;
      end
    end
  end

  // copy to the ring after every capture and once the core is ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
      counters_send <= 1'b0;
    end else begin
      ready_seen <= core_ready;
      counters_send <= capture_ready || (core_ready && !ready_seen);
    end
  end

  assign counters = {last_holds, last_passes, corrected, uncorrectable, frames};

endmodule
