diff --git a/rtl/hpcd_crossing.sv b/rtl/hpcd_crossing.sv
index b0b883e..8dcc497 100644
--- a/rtl/hpcd_crossing.sv
+++ b/rtl/hpcd_crossing.sv
@@ -13,7 +13,8 @@ module hpcd_crossing (
 
   input  logic        core_counters_send,
   input  logic [59:0] core_counters,
-  output logic [59:0] ring_counters
+  output logic [59:0] ring_counters,
+  output logic        ring_flagged
 );
 
   localparam logic [4:0] CONFIG_DEFAULT = 5'b00011;
@@ -28,6 +29,8 @@ module hpcd_crossing (
   logic        counters_toggle;
   logic        counters_toggle_synced;
   logic        counters_toggle_seen;
+  logic        counters_update;
+  logic        uncorrectable_news;
 
   // configuration, ring to core
   always_ff @(posedge ring_clk) begin
@@ -100,4 +103,10 @@ module hpcd_crossing (
     end
   end
 
+  // flagged frame news, high in the cycle whose edge loads a new uncorrectable count into the copy
+  // a new count of zero is ignored, because a core reset sends one
+  assign counters_update = counters_toggle_synced != counters_toggle_seen;
+  assign uncorrectable_news = counters_held[31:16] != ring_counters[31:16] && counters_held[31:16] != 16'd0;
+  assign ring_flagged = counters_update && uncorrectable_news;
+
 endmodule
diff --git a/rtl/hpcd_ring_node.sv b/rtl/hpcd_ring_node.sv
index 1e84d54..eff5c63 100644
--- a/rtl/hpcd_ring_node.sv
+++ b/rtl/hpcd_ring_node.sv
@@ -9,6 +9,7 @@ module hpcd_ring_node (
 
   input  logic [59:0] counters,
   input  logic        core_ready_rise,
+  input  logic        flagged,
   output logic        config_send,
   output logic [4:0]  config_value
 );
@@ -23,6 +24,11 @@ module hpcd_ring_node (
   localparam logic [7:0] ADDRESS_CORRECTED_HIGH = 8'h07;
   localparam logic [7:0] ADDRESS_LAST_PASSES = 8'h08;
   localparam logic [7:0] ADDRESS_LAST_HOLDS = 8'h09;
+  localparam logic [7:0] ADDRESS_REVISION = 8'h0A;
+  localparam logic [7:0] ADDRESS_STATUS = 8'h0B;
+
+  // release 1.1
+  localparam logic [7:0] REVISION = 8'h11;
 
   logic        in_valid;
   logic [7:0]  in_data;
@@ -37,6 +43,7 @@ module hpcd_ring_node (
   logic [7:0]  uncorrectable_high;
   logic [7:0]  corrected_high;
   logic        started;
+  logic        status_flagged;
 
   logic [15:0] frames;
   logic [15:0] uncorrectable;
@@ -115,6 +122,8 @@ module hpcd_ring_node (
       ADDRESS_CORRECTED_HIGH: read_value = corrected_high;
       ADDRESS_LAST_PASSES: read_value = {4'd0, last_passes};
       ADDRESS_LAST_HOLDS: read_value = last_holds;
+      ADDRESS_REVISION: read_value = REVISION;
+      ADDRESS_STATUS: read_value = {7'd0, status_flagged};
       default: read_value = 8'h00;
     endcase
   end
@@ -137,6 +146,17 @@ module hpcd_ring_node (
     end
   end
 
+  // the set wins over the clear, so a flag that arrives during a read is left for the next read
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      status_flagged <= 1'b0;
+    end else if (flagged) begin
+      status_flagged <= 1'b1;
+    end else if (read_here && address == ADDRESS_STATUS) begin
+      status_flagged <= 1'b0;
+    end
+  end
+
   // register writes, executed once the idle cycle confirms the length
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff --git a/rtl/hpcd_top.sv b/rtl/hpcd_top.sv
index 0b86d92..db4f2d7 100644
--- a/rtl/hpcd_top.sv
+++ b/rtl/hpcd_top.sv
@@ -245,6 +245,7 @@ module hpcd_top
   logic        config_send;
   logic [4:0]  config_value;
   logic [59:0] ring_counters;
+  logic        ring_flagged;
 
   hpcd_ring_node u_ring_node (
     .clk(ring_clk),
@@ -255,6 +256,7 @@ module hpcd_top
     .ring_out_data(ring_out_data),
     .counters(ring_counters),
     .core_ready_rise(ring_core_ready_rise),
+    .flagged(ring_flagged),
     .config_send(config_send),
     .config_value(config_value)
   );
@@ -271,7 +273,8 @@ module hpcd_top
     .ring_core_ready_rise(ring_core_ready_rise),
     .core_counters_send(counters_send),
     .core_counters(counters),
-    .ring_counters(ring_counters)
+    .ring_counters(ring_counters),
+    .ring_flagged(ring_flagged)
   );
 
   // slices, chains 4s to 4s+3
diff --git a/tb/hpcd_tb.sv b/tb/hpcd_tb.sv
index f0ba55a..9c7a9cf 100644
--- a/tb/hpcd_tb.sv
+++ b/tb/hpcd_tb.sv
@@ -42,6 +42,9 @@ module hpcd_tb;
   localparam int ADDRESS_CORRECTED = 6;
   localparam int ADDRESS_LAST_PASSES = 8;
   localparam int ADDRESS_LAST_HOLDS = 9;
+  localparam int ADDRESS_REVISION = 10;
+  localparam int ADDRESS_STATUS = 11;
+  localparam int REVISION = 8'h11;
 
   localparam int MISS_LIMIT = 25;
 
@@ -343,6 +346,80 @@ module hpcd_tb;
   int frames_flagged;
   longint flips_total;
 
+  // A slot that runs to its boundary sends the counters to the ring domain at this edge after its
+  // start, and the core sends them again this many edges after core_ready rises.
+  localparam int COPY_OFFSET = 267;
+  localparam int READY_COPY_DELAY = 2;
+
+  typedef struct {
+    longint send;
+    bit optional;
+  } copy_due_t;
+
+  // ring edges that may load a copy, and those that may set FLAGGED
+  typedef struct {
+    longint early;
+    longint late;
+    int count;
+    bit optional;
+  } copy_t;
+
+  typedef struct {
+    longint early;
+    longint late;
+    bit optional;
+  } flag_t;
+
+  copy_due_t copies_due [$];
+  copy_t copies [$];
+  flag_t flags [$];
+
+  // UNCORRECTABLE as the ring node's copy holds it
+  int ring_count;
+  bit ring_count_known;
+
+  // first ring edge whose set the next read of STATUS returns
+  longint status_from;
+  int status_reads;
+  int status_reads_either;
+  int status_reads_set;
+  bit status_last_either;
+  longint status_last_edge;
+
+  function automatic void copy_schedule(longint send, bit optional);
+    copy_due_t due;
+    due.send = send;
+    due.optional = optional;
+    copies_due.push_back(due);
+  endfunction
+
+  function automatic longint ring_edge_index(longint time_ps);
+    return (time_ps - ring_first_rise_ps) / ring_period_ps + 1;
+  endfunction
+
+  // The first ring edge after the send samples the toggle, the next one passes it through the
+  // second stage, and the edge after that loads the copy. Edges that nearly meet go either way.
+  function automatic void copy_load_edges(longint send, output longint early, output longint late);
+    longint send_ps;
+    send_ps = clk_edge_ps(send);
+    early = ring_edge_index(ring_edge_after(send_ps - 20)) + 2;
+    late = ring_edge_index(ring_edge_after(send_ps + 20)) + 2;
+  endfunction
+
+  // a send carries the flagged frames counted up to the edge before it
+  function automatic void copy_follow();
+    copy_t copy;
+    while (copies_due.size() > 0 && copies_due[0].send <= edge_count) begin
+      if (copies_due[0].send == edge_count) begin
+        copy_load_edges(edge_count, copy.early, copy.late);
+        copy.count = frames_flagged & 16'hffff;
+        copy.optional = copies_due[0].optional;
+        copies.push_back(copy);
+      end
+      void'(copies_due.pop_front());
+    end
+  endfunction
+
   // while every frame sent has at most two errors per component, each accepted correction
   // removes one error, so CORRECTED must equal the number of bits changed
   bit exact_count;
@@ -372,6 +449,8 @@ module hpcd_tb;
     slot_t slot;
     int bank;
     bank = slot_running ? (slots[current_slot].bank + 1) % 3 : 0;
+    if (slot_running && at_edge - slots[current_slot].start == SLOT)
+      copy_schedule(slots[current_slot].start + COPY_OFFSET, 1'b0);
 
     // slot 0 after reset: banks 1 and 2 count as used 256 and 128 cycles before
     if (!slot_running) begin
@@ -602,11 +681,24 @@ module hpcd_tb;
   // words due up to the loss edge still leave whole, and later ones are lost
   function automatic void core_reset_asserted(longint last_edge);
     word_record_t kept [$];
+    copy_due_t kept_copies [$];
     foreach (pending[k]) begin
       if (pending[k].sampled + LATENCY <= last_edge + CORE_RESET_LOSS)
         kept.push_back(pending[k]);
     end
     pending = kept;
+
+    // copies sent close to the reset may be lost or may carry the cleared counters
+    foreach (copies_due[k]) begin
+      if (copies_due[k].send <= last_edge + CORE_RESET_LOSS + 1) begin
+        kept_copies.push_back(copies_due[k]);
+        kept_copies[$].optional = 1'b1;
+      end
+    end
+    copies_due = kept_copies;
+    foreach (copies[k])
+      copies[k].optional = 1'b1;
+    ring_count_known = 1'b0;
     core_accepting = 1'b0;
     core_release_scheduled = 1'b0;
     slot_running = 1'b0;
@@ -640,6 +732,7 @@ module hpcd_tb;
       exact_count = 1'b1;
       model_reset(core_accept_edge);
       core_config_reset();
+      copy_schedule(core_accept_edge + READY_DELAY + READY_COPY_DELAY, 1'b0);
     end
   endfunction
 
@@ -647,6 +740,7 @@ module hpcd_tb;
     edge_count++;
     core_release_check();
     config_follow();
+    copy_follow();
     check_output();
     track_input();
     if (edge_count > watchdog_edges) begin
@@ -667,6 +761,10 @@ module hpcd_tb;
     bit valid;
     logic [7:0] data;
     bit check_data;
+    bit status_read;
+    bit status_either;
+    longint status_edge;
+    longint status_window;
   } ring_expect_t;
 
   ring_expect_t ring_expect [$];
@@ -687,6 +785,7 @@ module hpcd_tb;
     case (address)
       ADDRESS_CONTROL: return {6'b0, reg_control};
       ADDRESS_PASS_LIMIT: return {5'b0, reg_pass_limit};
+      ADDRESS_REVISION: return 8'(REVISION);
       default: begin
         if (address >= ADDRESS_FRAMES && address <= ADDRESS_LAST_HOLDS)
           known = 1'b0;
@@ -700,12 +799,135 @@ module hpcd_tb;
     reg_pass_limit = 3'd0;
   endfunction
 
+  // the ring node's registers are in reset from RING_RESET_LOSS edges after ring_rst_n falls up to
+  // the edge that first samples ring_in_* again
+  function automatic bit ring_node_in_reset(longint at_edge);
+    if (at_edge < ring_reset_edge + RING_RESET_LOSS)
+      return 1'b0;
+    return ring_accept_edge <= ring_reset_edge || at_edge < ring_accept_edge;
+  endfunction
+
+  // A copy that loads at edge L sets FLAGGED at the same edge, when its count is new and not zero.
+  // A copy whose load may fall into a ring reset, or that a core reset may have cut, may set it.
+  function automatic void status_load(copy_t copy);
+    longint edges [2];
+    int loaded;
+    longint first_set;
+    longint last_set;
+    flag_t flag;
+    edges = '{copy.early, copy.late};
+    loaded = 0;
+    first_set = 0;
+    last_set = 0;
+    foreach (edges[k]) begin
+      if (ring_node_in_reset(edges[k]))
+        continue;
+      if (loaded == 0)
+        first_set = edges[k];
+      last_set = edges[k];
+      loaded++;
+    end
+    if (copy.count != 0 && (!ring_count_known || copy.count != ring_count) && loaded > 0) begin
+      flag.early = first_set;
+      flag.late = last_set;
+      flag.optional = copy.optional || !ring_count_known || loaded < 2;
+      flags.push_back(flag);
+    end
+    if (loaded == 2 && !copy.optional) begin
+      ring_count = copy.count;
+      ring_count_known = 1'b1;
+    end else if (loaded > 0 && (copy.optional || copy.count != ring_count)) begin
+      ring_count_known = 1'b0;
+    end
+  endfunction
+
+  function automatic void status_follow();
+    while (copies.size() > 0 && copies[0].early <= ring_edge)
+      status_load(copies.pop_front());
+    if (ring_node_in_reset(ring_edge)) begin
+      flags.delete();
+      ring_count = 0;
+      ring_count_known = 1'b1;
+      status_from = ring_edge + 1;
+    end
+  endfunction
+
+  // A read whose data byte is sampled at edge r returns every set from status_from to r and
+  // clears FLAGGED at r + 1, where a set wins. A set that may fall on either side of the window
+  // lets the read return either value.
+  function automatic void status_expect(inout ring_expect_t expect_byte);
+    bit definite;
+    bit maybe;
+    definite = 1'b0;
+    maybe = 1'b0;
+    foreach (flags[k]) begin
+      if (flags[k].early > ring_edge || flags[k].late < status_from)
+        continue;
+      if (!flags[k].optional && flags[k].early >= status_from && flags[k].late <= ring_edge)
+        definite = 1'b1;
+      else
+        maybe = 1'b1;
+    end
+    expect_byte.data = {7'd0, definite};
+    expect_byte.check_data = 1'b0;
+    expect_byte.status_read = 1'b1;
+    expect_byte.status_either = !definite && maybe;
+    expect_byte.status_edge = ring_edge;
+    expect_byte.status_window = status_from;
+    status_from = ring_edge + 1;
+  endfunction
+
+  // checks a returned STATUS byte, and narrows each uncertain set down by its value
+  function automatic void status_check(ring_expect_t expect_byte, logic [7:0] value);
+    flag_t kept [$];
+    flag_t flag;
+    int candidates;
+    bit set;
+    longint read_edge;
+    read_edge = expect_byte.status_edge;
+    set = value[0];
+    status_reads++;
+    status_last_either = expect_byte.status_either;
+    status_last_edge = read_edge;
+    if (set)
+      status_reads_set++;
+    if (value[7:1] != 7'd0)
+      miss($sformatf("STATUS read at ring edge %0d returns %h, whose bits 7:1 must be 0", read_edge, value));
+    if (expect_byte.status_either)
+      status_reads_either++;
+    else if (set != expect_byte.data[0])
+      miss($sformatf("STATUS read at ring edge %0d returns FLAGGED %0b, expected %0b", read_edge, set, expect_byte.data[0]));
+    candidates = 0;
+    foreach (flags[k]) begin
+      if (flags[k].early <= read_edge && flags[k].late >= expect_byte.status_window)
+        candidates++;
+    end
+    foreach (flags[k]) begin
+      flag = flags[k];
+      if (flag.early > read_edge) begin
+        kept.push_back(flag);
+      end else if (flag.late > read_edge) begin
+        if (set && candidates == 1 && !expect_byte.data[0])
+          continue;
+        if (set)
+          flag.optional = 1'b1;
+        flag.early = read_edge + 1;
+        kept.push_back(flag);
+      end
+    end
+    flags = kept;
+  endfunction
+
   function automatic ring_expect_t ring_step(bit valid, logic [7:0] data);
     ring_expect_t expect_byte;
     bit known;
     expect_byte.valid = 1'b0;
     expect_byte.data = 8'h00;
     expect_byte.check_data = 1'b1;
+    expect_byte.status_read = 1'b0;
+    expect_byte.status_either = 1'b0;
+    expect_byte.status_edge = 0;
+    expect_byte.status_window = 0;
     if (!ring_accepting) begin
       run_length = 0;
       return expect_byte;
@@ -732,7 +954,9 @@ module hpcd_tb;
       run_address = data;
     end else if (run_length == 2) begin
       run_data = data;
-      if (run_header[6:0] == 7'd0 && !run_header[7]) begin
+      if (run_header[6:0] == 7'd0 && !run_header[7] && run_address == ADDRESS_STATUS) begin
+        status_expect(expect_byte);
+      end else if (run_header[6:0] == 7'd0 && !run_header[7]) begin
         expect_byte.data = ring_register(run_address, known);
         expect_byte.check_data = known;
       end
@@ -744,6 +968,7 @@ module hpcd_tb;
   always @(posedge ring_clk) begin
     ring_expect_t expect_byte;
     ring_edge++;
+    status_follow();
 
     // bytes sampled from the second edge after ring_rst_n falls are lost, and the registers reset
     if (ring_reset_scheduled && ring_edge >= ring_reset_edge + RING_RESET_LOSS - 1) begin
@@ -774,6 +999,8 @@ module hpcd_tb;
           miss($sformatf("ring edge %0d: ring_out_valid %b, expected %b", ring_edge, ring_out_valid, expect_byte.valid));
         else if (expect_byte.valid && expect_byte.check_data && ring_out_data !== expect_byte.data)
           miss($sformatf("ring edge %0d: ring_out_data %h, expected %h", ring_edge, ring_out_data, expect_byte.data));
+        else if (expect_byte.valid && expect_byte.status_read)
+          status_check(expect_byte, ring_out_data);
       end
     end
 
@@ -847,15 +1074,72 @@ module hpcd_tb;
       miss($sformatf("%s: register %0h reads %0h, expected %0h", what, address, value, expected));
   endtask
 
+  // a read of STATUS whose value the ring model must know exactly
+  task automatic expect_status(int expected, string what);
+    int value;
+    ring_read(ADDRESS_STATUS, value);
+    if (status_last_edge != ring_last_data_edge)
+      miss($sformatf("%s: the read of STATUS at ring edge %0d was not checked", what, ring_last_data_edge));
+    else if (status_last_either)
+      miss($sformatf("%s: FLAGGED at ring edge %0d is not known exactly", what, ring_last_data_edge));
+    if (value != expected)
+      miss($sformatf("%s: STATUS reads %0h, expected %0h", what, value, expected));
+  endtask
+
+  // reads STATUS with its data byte sampled at the given ring edge
+  task automatic status_read_at(longint data_edge, output int value);
+    @(negedge ring_clk);
+    if (ring_edge > data_edge - 4)
+      miss($sformatf("bench missed ring edge %0d for a read of STATUS", data_edge));
+    while (ring_edge < data_edge - 4)
+      @(negedge ring_clk);
+    ring_read(ADDRESS_STATUS, value);
+    if (ring_last_data_edge != data_edge)
+      miss($sformatf("read of STATUS sampled at ring edge %0d instead of %0d", ring_last_data_edge, data_edge));
+  endtask
+
+  // FLAGGED is surely set and not yet read
+  function automatic bit status_set();
+    foreach (flags[k]) begin
+      if (!flags[k].optional && flags[k].late <= ring_edge)
+        return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  // waits until no copy is in flight and the next one loads more than the given number of ring
+  // edges later, for at most eight copy intervals
+  task automatic wait_copies_clear(int ring_edges);
+    longint early;
+    longint late;
+    longint limit;
+    limit = ring_edge + 8 * (SLOT * clk_period_ps / ring_period_ps + 1);
+    forever begin
+      @(negedge ring_clk);
+      if (ring_edge > limit) begin
+        miss($sformatf("no gap of %0d ring edges between copies of the counters", ring_edges));
+        break;
+      end
+      if (copies.size() != 0)
+        continue;
+      if (copies_due.size() == 0)
+        break;
+      copy_load_edges(copies_due[0].send, early, late);
+      if (early > ring_edge + ring_edges)
+        break;
+    end
+  endtask
+
   // packets for other nodes and reads of the configuration, whose bytes the ring model checks
   bit ring_traffic_on;
   bit ring_traffic_done;
 
   task automatic ring_pass_through();
-    case (random_below(3))
+    case (random_below(4))
       0: ring_packet(1'b1, random_range(1, 127), random_below(256), random_below(256));
       1: ring_packet(1'b0, random_range(1, 127), random_below(256), random_below(256));
-      default: ring_packet(1'b0, 0, random_below(2), random_below(256));
+      2: ring_packet(1'b0, 0, random_below(2), random_below(256));
+      default: ring_packet(1'b0, 0, ADDRESS_REVISION + random_below(2), random_below(256));
     endcase
     ring_idle(random_below(2));
   endtask
@@ -1494,6 +1778,8 @@ module hpcd_tb;
              frames_checked_undecoded, frames_broken, frames_unchecked_config);
     $display("run %s: %0d frames returned as sent with a clear flag, %0d with a clear flag but another codeword",
              test_name, frames_clean_seen, frames_miscorrected);
+    $display("run %s: %0d reads of STATUS, %0d returned FLAGGED, %0d could go either way", test_name, status_reads,
+             status_reads_set, status_reads_either);
   endfunction
 
   // both resets fall after time 0, so that their synchronizers see an edge
@@ -2055,7 +2341,12 @@ module hpcd_tb;
           end
           drive_idle(1);
         end
-        read_train_results(last - first + 1, first);
+        begin
+          int value;
+          read_train_results(last - first + 1, first);
+          ring_read(ADDRESS_STATUS, value);
+          $display("STATUS %0h after heavy frames %0d to %0d", value, first, last);
+        end
       join
     end
 
@@ -2091,6 +2382,125 @@ module hpcd_tb;
     send_frame();
   endtask
 
+  // a slot without its last word is broken, so the frame leaves flagged
+  task automatic send_flagged_frame(output longint start);
+    new_frame(1'b0);
+    start = next_edge();
+    send_words(0, SLOT - 2);
+    drive_idle(1);
+  endtask
+
+  // ring edges that may load the first copy to count the frame of a slot starting at the given
+  // edge, once that copy is known
+  task automatic flagged_copy_edges(longint start, output longint early, output longint late);
+    wait_until_edge(start + LATENCY + 1);
+    early = -1;
+    late = -1;
+    foreach (copies_due[k]) begin
+      if (copies_due[k].send > start + LATENCY) begin
+        copy_load_edges(copies_due[k].send, early, late);
+        break;
+      end
+    end
+    if (early < 0)
+      miss($sformatf("no copy of the counters follows the frame of the slot starting at edge %0d", start));
+  endtask
+
+  task automatic send_flagged_and_wait(string what);
+    longint start;
+    longint early;
+    longint late;
+    send_flagged_frame(start);
+    flagged_copy_edges(start, early, late);
+    while (ring_edge <= late + 1)
+      @(negedge ring_clk);
+    if (!status_set())
+      miss($sformatf("%s: the frame of the broken slot at edge %0d set no flag in the ring model", what, start));
+  endtask
+
+  // A flagged frame's copy meets a read of STATUS whose data byte is sampled offset edges after
+  // the one that loads the copy. From offset -1 back the read returns 0 and the next read the
+  // flag, and from offset 0 on the read returns the flag and clears it. At offset -1 the set and
+  // the read's clear fall on one edge.
+  task automatic status_meet(int offset);
+    longint start;
+    longint early;
+    longint late;
+    int first;
+    int second;
+    int value;
+    ring_read(ADDRESS_STATUS, value);
+    expect_status(0, $sformatf("before the read at offset %0d from a copy", offset));
+    send_flagged_frame(start);
+    flagged_copy_edges(start, early, late);
+    status_read_at(early + offset, first);
+    ring_read(ADDRESS_STATUS, second);
+    $display("STATUS read at offset %0d from the copy's load edge returns %0d, the next read %0d%s", offset, first, second,
+             (early == late) ? "" : " (load edge uncertain)");
+    if (early == late && (first != (offset >= 0) || second != (offset < 0)))
+      miss($sformatf("STATUS reads %0d then %0d around a copy at ring edge %0d, offset %0d", first, second, early,
+                     offset));
+  endtask
+
+  // REVISION, writes to the read-only registers, and FLAGGED against the reads that clear it
+  task automatic run_status_registers();
+    int value;
+    expect_register(ADDRESS_REVISION, REVISION, "REVISION");
+    ring_write(ADDRESS_REVISION, 8'h00);
+    ring_write(ADDRESS_REVISION, 8'hee);
+    expect_register(ADDRESS_REVISION, REVISION, "REVISION after writes");
+    ring_read(ADDRESS_STATUS, value);
+    expect_status(0, "second read of STATUS");
+    ring_write(ADDRESS_STATUS, 8'hff);
+    expect_status(0, "after a write of ff to STATUS");
+    send_flagged_and_wait("flag against a write");
+    ring_write(ADDRESS_STATUS, 8'h00);
+    expect_register(ADDRESS_CONTROL, reg_control, "after writes to STATUS");
+    expect_status(1, "after a write of 00 to STATUS with FLAGGED set");
+    expect_status(0, "read after the one that returned FLAGGED");
+
+    // only a read of STATUS at this node clears the flag
+    send_flagged_and_wait("flag against other reads");
+    for (int address = 0; address < 16; address++) begin
+      if (address != ADDRESS_STATUS)
+        ring_read(address, value);
+    end
+    ring_packet(1'b0, 3, ADDRESS_STATUS, 0);
+    ring_idle(2);
+    expect_status(1, "after reads of every other address and a read of STATUS for another node");
+
+    // two flagged frames before one read give one flag
+    send_flagged_and_wait("first of two flagged frames");
+    send_flagged_and_wait("second of two flagged frames");
+    expect_status(1, "after two flagged frames");
+    expect_status(0, "after two flagged frames, second read");
+
+    for (int offset = -2; offset <= 2; offset++)
+      status_meet(offset);
+  endtask
+
+  // The zero count that follows a core reset sets no flag, and a core reset leaves a flag set.
+  task automatic status_core_reset();
+    send_flagged_and_wait("flagged frame before a core reset");
+    expect_status(1, "flagged frame before a core reset");
+    expect_status(0, "second read before a core reset");
+    wait_copies_clear(8);
+    pulse_core_reset(4);
+    fill_until(core_accept_edge, 1'b0);
+    wait_until_edge(core_accept_edge + READY_DELAY + READY_COPY_DELAY + 1);
+    wait_copies_clear(8);
+    expect_status(0, "after the zero count of a core reset");
+
+    send_flagged_and_wait("first flagged frame after a core reset");
+    wait_copies_clear(8);
+    pulse_core_reset(4);
+    fill_until(core_accept_edge, 1'b0);
+    wait_until_edge(core_accept_edge + READY_DELAY + READY_COPY_DELAY + 1);
+    wait_copies_clear(8);
+    expect_status(1, "flag set before a core reset");
+    expect_status(0, "flag set before a core reset, second read");
+  endtask
+
   task automatic run_fragments();
     // words before the first in_sof after reset
     repeat (3)
@@ -2317,6 +2727,7 @@ module hpcd_tb;
     wait_edges(config_settle + 8);
     repeat (3)
       send_radius_frame();
+    status_core_reset();
   endtask
 
   // ring packets against the ring registers while frames keep flowing
@@ -2350,6 +2761,7 @@ module hpcd_tb;
         release_ring_reset();
         expect_register(ADDRESS_CONTROL, 3, "first ring cycle after a ring reset in mid-packet");
         expect_register(ADDRESS_PASS_LIMIT, 0, "after a ring reset in mid-packet");
+        ring_read(ADDRESS_STATUS, value);
         ring_read(ADDRESS_FRAMES, value);
         $display("FRAMES low byte right after the ring reset: %0d", value);
         checked = frames_checked_codeword;
@@ -2364,10 +2776,20 @@ module hpcd_tb;
         wait_edges(3 * SLOT);
         if (frames_checked_undecoded == checked)
           miss("decoding off was never seen after two writes");
+
+        // FLAGGED is cleared by the reset and set again by the first copy after it
+        wait_copies_clear(18);
+        if (!status_set())
+          miss("FLAGGED is not set before the second ring reset");
         assert_ring_reset();
         ring_idle(2);
         release_ring_reset();
         expect_register(ADDRESS_CONTROL, 3, "first ring cycle after a ring reset");
+        expect_status(0, "after a ring reset");
+        while (copies.size() == 0)
+          @(negedge ring_clk);
+        wait_copies_clear(0);
+        expect_status(1, "first copy after a ring reset");
         checked = frames_checked_codeword;
         wait_edges(3 * SLOT);
         if (frames_checked_codeword == checked)
@@ -2600,6 +3022,7 @@ module hpcd_tb;
     ring_write(ADDRESS_PASS_LIMIT, 0);
     wait_edges(config_settle + 8);
     send_radius_frame();
+    run_status_registers();
   endtask
 
   // The ring clock runs slow enough that the first window after a core reset is latched before the
@@ -2790,6 +3213,14 @@ module hpcd_tb;
     frames_checked_model = 0;
     words_checked = 0;
     out_frame_matches = 1'b0;
+    ring_count = 0;
+    ring_count_known = 1'b1;
+    status_from = 0;
+    status_reads = 0;
+    status_reads_either = 0;
+    status_reads_set = 0;
+    status_last_either = 1'b0;
+    status_last_edge = -1;
 
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
@@ -2835,6 +3266,12 @@ module hpcd_tb;
     quiesce();
     finish_out_frame();
     check_counters("at the end");
+    begin
+      int value;
+      expect_register(ADDRESS_REVISION, REVISION, "at the end");
+      ring_read(ADDRESS_STATUS, value);
+      expect_status(0, "at the end, second read");
+    end
     print_summary();
     $display("FIGURE cycles %0d", edge_count);
     if (misses == 0) begin
