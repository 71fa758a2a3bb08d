module hpcd_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import hpcd_check_pkg::*;

  localparam int LATENCY = 270;
  localparam int SLOT = 128;
  localparam int REPHASE_LIMIT = 257;
  localparam int SWAP_OFFSET = 133;
  localparam int CAPTURE_OFFSET = 261;
  localparam int READ_CYCLES = 115;
  localparam int DECODERS = hpcd_pkg::DECODERS;
  localparam int LIST_LENGTH = (64 + DECODERS - 1) / DECODERS;
  localparam int FULL_PASSES = (READ_CYCLES + LIST_LENGTH - 1) / LIST_LENGTH;
  localparam int SCAN_CHAINS = hpcd_pkg::TOP_SCAN_CHAINS;
  localparam real RING_PERIOD_NS = 4.0;

  // reset release: the reset rises after edge e, the port first samples at edge e + ..._ACCEPT
  localparam int CORE_RESET_ACCEPT = 6;
  localparam int RING_RESET_ACCEPT = 5;

  // reset assertion after edge e: outputs at edges up to e + ..._LOSS carry the last words, and
  // from the next edge on the reset values
  localparam int CORE_RESET_LOSS = 4;
  localparam int RING_RESET_LOSS = 3;

  // ring node: a byte sampled at ring edge r is sampled back at edge r + RING_DELAY
  localparam int RING_DELAY = 2;

  // core config follows a ring write within this many clk cycles at the nominal ring period
  localparam int CONFIG_SETTLE = 48;

  // core_ready rises this many edges after the first sampling edge that follows a core reset
  localparam int READY_DELAY = 14;

  localparam int ADDRESS_CONTROL = 0;
  localparam int ADDRESS_PASS_LIMIT = 1;
  localparam int ADDRESS_FRAMES = 2;
  localparam int ADDRESS_UNCORRECTABLE = 4;
  localparam int ADDRESS_CORRECTED = 6;
  localparam int ADDRESS_LAST_PASSES = 8;
  localparam int ADDRESS_LAST_HOLDS = 9;
  localparam int ADDRESS_REVISION = 10;
  localparam int ADDRESS_STATUS = 11;

  // the release number that REVISION returns, given by the design's list of runs
  int revision;

  localparam int MISS_LIMIT = 25;

  // passes started on a clean frame with early stop
  localparam int EARLY_CLEAN_PASSES = 1;

  // what a decoded frame must return: anything, no bit changed outside the errors,
  // the codeword, or the codeword of a frame without errors
  localparam int EXPECT_NONE = 0;
  localparam int EXPECT_SUBSET = 1;
  localparam int EXPECT_RADIUS = 2;
  localparam int EXPECT_EXACT = 3;

  // the output that the window model predicts
  localparam int EXPECT_MODEL = 4;

  // ports
  logic clk;
  logic rst_n;
  logic in_valid;
  logic in_sof;
  logic [255:0] in_data;
  logic out_valid;
  logic out_sof;
  logic out_uncorrectable;
  logic [255:0] out_data;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en;
  logic test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  hpcd_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_sof(in_sof),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_sof(out_sof),
    .out_uncorrectable(out_uncorrectable),
    .out_data(out_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks, whose edge times the resend model needs in whole picoseconds
  int clk_period_ps;
  int clk_high_ps;
  int clk_low_ps;
  int ring_period_ps;
  int ring_high_ps;
  int ring_low_ps;
  longint ring_first_rise_ps;

  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    clk_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk_high_ps = clk_period_ps / 2;
    clk_low_ps = clk_period_ps - clk_high_ps;
    clk = 1'b0;
    forever begin
      #(clk_low_ps / 1000.0);
      clk = 1'b1;
      #(clk_high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  // the ring clock may run slower than its nominal period in a run of its own
  initial begin
    real period_ns;
    if (!$value$plusargs("ring_period_ns=%f", period_ns))
      period_ns = RING_PERIOD_NS;
    ring_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    ring_high_ps = ring_period_ps / 2;
    ring_low_ps = ring_period_ps - ring_high_ps;
    ring_first_rise_ps = 1300 + ring_low_ps;
    ring_clk = 1'b0;
    #1.3;
    forever begin
      #(ring_low_ps / 1000.0);
      ring_clk = 1'b1;
      #(ring_high_ps / 1000.0);
      ring_clk = 1'b0;
    end
  end

  // run state
  string test_name;
  int misses;
  int unsigned seed;
  logic [63:0] random_state;
  longint edge_count;
  longint ring_edge;
  longint watchdog_edges;
  longint output_checks_from;
  bit verbose;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic word_t random_data();
    word_t value;
    for (int k = 0; k < 8; k++)
      value[32*k +: 32] = random_word();
    return value;
  endfunction

  function automatic void miss(string text);
    misses++;
    if (misses <= MISS_LIMIT)
      $display("MISS at edge %0d (%0.3f ns): %s", edge_count, $realtime, text);
  endfunction

  // reference codewords
  word_t codeword_lines [1024];
  int codeword_total;

  task automatic load_codewords();
    int handle;
    word_t frame [128];
    handle = $fopen("tests/cases/codewords.hex", "r");
    if (handle == 0) begin
      miss("tests/cases/codewords.hex cannot be opened");
      codeword_total = 0;
      return;
    end
    $fclose(handle);
    for (int k = 0; k < 1024; k++)
      codeword_lines[k] = '1;
    $readmemh("tests/cases/codewords.hex", codeword_lines);
    codeword_total = 8;
    for (int c = 0; c < 8; c++) begin
      int nonzero;
      for (int w = 0; w < 128; w++)
        frame[w] = codeword_lines[128 * c + w];
      nonzero = nonzero_components(frame);
      if (nonzero != 0)
        miss($sformatf("codeword %0d of the file has %0d nonzero component syndromes", c, nonzero));
      if (popcount(frame[0]) == 0 && popcount(frame[64]) == 0 && popcount(frame[127]) == 0)
        miss($sformatf("codeword %0d of the file looks empty", c));
    end
  endtask

  // ring registers, and the core's decode enable that each slot start latches
  logic [1:0] reg_control;
  logic [2:0] reg_pass_limit;
  bit core_decode;
  bit config_pending;
  longint config_settle_edge;
  bit config_settle_scheduled;
  int config_settle;
  bit ring_accepting;
  bit resend_scheduled;
  longint resend_from_edge;
  longint resend_until_edge;

  function automatic void config_changed();
    config_pending = 1'b1;
    config_settle_scheduled = 1'b1;
    if (config_settle_edge < edge_count + config_settle)
      config_settle_edge = edge_count + config_settle;
  endfunction

  // slot starts are unchecked while the resend may be landing, and use the ring's values after it
  function automatic void config_follow();
    if (resend_scheduled && edge_count >= resend_from_edge) begin
      resend_scheduled = 1'b0;
      if (ring_rst_n === 1'b1 && ring_accepting) begin
        config_pending = 1'b1;
        config_settle_scheduled = 1'b1;
        if (config_settle_edge < resend_until_edge)
          config_settle_edge = resend_until_edge;
      end
    end
    if (config_pending && config_settle_scheduled && edge_count >= config_settle_edge) begin
      core_decode = reg_control[0];
      config_pending = 1'b0;
      config_settle_scheduled = 1'b0;
    end
  endfunction

  function automatic longint clk_edge_ps(longint index);
    return clk_low_ps + (index - 1) * clk_period_ps;
  endfunction

  // index of the first clk edge after the given time
  function automatic longint clk_edge_after(longint time_ps);
    if (time_ps < clk_low_ps)
      return 1;
    return (time_ps - clk_low_ps) / clk_period_ps + 2;
  endfunction

  // time of the first ring_clk edge after the given time
  function automatic longint ring_edge_after(longint time_ps);
    if (time_ps < ring_first_rise_ps)
      return ring_first_rise_ps;
    return ring_first_rise_ps + ((time_ps - ring_first_rise_ps) / ring_period_ps + 1) * ring_period_ps;
  endfunction

  // The ring node samples core_ready at its first edge after the rise, sends two edges later and
  // loads the held data at the edge after that, and the core takes it at its third edge after the
  // load. A slot that starts at edge s then uses the ring's values from s = taken on. Edges that
  // nearly meet are taken either way.
  function automatic void schedule_resend(longint ready_edge);
    longint ready_ps;
    longint early;
    longint late;
    ready_ps = clk_edge_ps(ready_edge);
    early = clk_edge_after(ring_edge_after(ready_ps - 20) + 3 * ring_period_ps - 20) + 2;
    late = clk_edge_after(ring_edge_after(ready_ps + 20) + 3 * ring_period_ps + 20) + 2;
    resend_from_edge = early - 1;
    resend_until_edge = late + 1;
    resend_scheduled = 1'b1;
  endfunction

  // frame slots as the scheduler must see them
  typedef struct {
    longint start;
    int bank;
    int words;
    bit sof_first;
    bit broken;
    bit config_known;
    bit decode;
  } slot_t;

  typedef struct {
    longint sampled;
    bit sof;
    word_t data;
    word_t clean;
    word_t expected;
    int expect_level;
    int slot;
    int offset;
  } word_record_t;

  slot_t slots [$];
  word_record_t pending [$];
  bit slot_running;
  int current_slot;
  bit break_next;
  longint bank_start [3];

  // core reset bookkeeping
  bit core_accepting;
  bit core_release_scheduled;
  longint core_accept_edge;
  longint core_ready_low_edge;

  // stimulus side values that travel with each word
  word_t drive_clean;
  word_t drive_expected;
  int drive_expect;

  // output side results
  int out_frame_slot;
  int out_frame_words;
  bit out_frame_flag;
  bit out_frame_matches;
  word_t out_frame [128];
  longint last_out_sof_edge;
  longint interval_min;
  longint interval_max;
  bit interval_tracking;
  longint latency_max;

  // expected counters
  int frames_returned;
  int frames_flagged;
  longint flips_total;

  // A slot that runs to its boundary sends the counters to the ring domain at this edge after its
  // start, and the core sends them again this many edges after core_ready rises.
  localparam int COPY_OFFSET = 267;
  localparam int READY_COPY_DELAY = 2;

  typedef struct {
    longint send;
    bit optional;
  } copy_due_t;

  // ring edges that may load a copy, and those that may set FLAGGED
  typedef struct {
    longint early;
    longint late;
    int count;
    bit optional;
  } copy_t;

  typedef struct {
    longint early;
    longint late;
    bit optional;
  } flag_t;

  copy_due_t copies_due [$];
  copy_t copies [$];
  flag_t flags [$];

  // UNCORRECTABLE as the ring node's copy holds it
  int ring_count;
  bit ring_count_known;

  // first ring edge whose set the next read of STATUS returns
  longint status_from;
  int status_reads;
  int status_reads_either;
  int status_reads_set;
  bit status_last_either;
  longint status_last_edge;

  function automatic void copy_schedule(longint send, bit optional);
    copy_due_t due;
    due.send = send;
    due.optional = optional;
    copies_due.push_back(due);
  endfunction

  function automatic longint ring_edge_index(longint time_ps);
    return (time_ps - ring_first_rise_ps) / ring_period_ps + 1;
  endfunction

  // The first ring edge after the send samples the toggle, the next one passes it through the
  // second stage, and the edge after that loads the copy. Edges that nearly meet go either way.
  function automatic void copy_load_edges(longint send, output longint early, output longint late);
    longint send_ps;
    send_ps = clk_edge_ps(send);
    early = ring_edge_index(ring_edge_after(send_ps - 20)) + 2;
    late = ring_edge_index(ring_edge_after(send_ps + 20)) + 2;
  endfunction

  // a send carries the flagged frames counted up to the edge before it
  function automatic void copy_follow();
    copy_t copy;
    while (copies_due.size() > 0 && copies_due[0].send <= edge_count) begin
      if (copies_due[0].send == edge_count) begin
        copy_load_edges(edge_count, copy.early, copy.late);
        copy.count = frames_flagged & 16'hffff;
        copy.optional = copies_due[0].optional;
        copies.push_back(copy);
      end
      void'(copies_due.pop_front());
    end
  endfunction

  // while every frame sent has at most two errors per component, each accepted correction
  // removes one error, so CORRECTED must equal the number of bits changed
  bit exact_count;

  // frame statistics
  int frames_decoded;
  int frames_broken;
  int frames_clean_seen;
  int frames_miscorrected;
  int frames_unchecked_config;
  int frames_checked_undecoded;
  int frames_checked_codeword;
  int frames_checked_subset;
  int frames_checked_model;
  int words_checked;

  // outcome of each decoded frame, by slot start
  bit outcome_flag [longint];
  bit outcome_clean [longint];
  logic [63:0] outcome_digest [longint];

  function automatic bit slot_well_formed(int index);
    return slots[index].sof_first && slots[index].words == SLOT && !slots[index].broken;
  endfunction

  function automatic void start_slot(longint at_edge);
    slot_t slot;
    int bank;
    bank = slot_running ? (slots[current_slot].bank + 1) % 3 : 0;
    if (slot_running && at_edge - slots[current_slot].start == SLOT)
      copy_schedule(slots[current_slot].start + COPY_OFFSET, 1'b0);

    // slot 0 after reset: banks 1 and 2 count as used 256 and 128 cycles before
    if (!slot_running) begin
      bank_start[1] = at_edge - 2 * SLOT;
      bank_start[2] = at_edge - SLOT;
    end
    slot.start = at_edge;
    slot.bank = bank;
    slot.words = 0;
    slot.sof_first = 1'b0;
    slot.broken = break_next;
    slot.config_known = !config_pending;
    slot.decode = core_decode;
    break_next = 1'b0;
    bank_start[bank] = at_edge;
    slots.push_back(slot);
    current_slot = slots.size() - 1;
    slot_running = 1'b1;
  endfunction

  function automatic void track_input();
    longint offset;
    word_record_t record;
    int next_bank;
    if (!core_accepting)
      return;
    if (slot_running && edge_count - slots[current_slot].start == SLOT)
      start_slot(edge_count);
    if (!slot_running) begin
      if (in_valid !== 1'b1)
        return;
      start_slot(edge_count);
    end
    offset = edge_count - slots[current_slot].start;
    if (in_valid === 1'b1 && in_sof === 1'b1 && offset != 0) begin
      next_bank = (slots[current_slot].bank + 1) % 3;
      slots[current_slot].broken = 1'b1;
      if (edge_count - bank_start[next_bank] >= REPHASE_LIMIT) begin
        start_slot(edge_count);
        offset = 0;
      end else begin
        break_next = 1'b1;
      end
    end
    if (in_valid !== 1'b1)
      return;
    slots[current_slot].words++;
    if (offset == 0 && in_sof === 1'b1)
      slots[current_slot].sof_first = 1'b1;
    record.sampled = edge_count;
    record.sof = in_sof;
    record.data = in_data;
    record.clean = drive_clean;
    record.expected = drive_expected;
    record.expect_level = drive_expect;
    record.slot = current_slot;
    record.offset = int'(offset);
    pending.push_back(record);
  endfunction

  // latest slot start before the swap of a slot's frame: its latched config governs the window
  function automatic int window_slot(int index);
    longint swap;
    int found;
    swap = slots[index].start + SWAP_OFFSET;
    found = index;
    for (int k = index + 1; k < slots.size(); k++) begin
      if (slots[k].start < swap)
        found = k;
      else
        break;
    end
    return found;
  endfunction

  function automatic void finish_out_frame();
    int nonzero;
    if (out_frame_slot < 0)
      return;
    if (out_frame_words == SLOT && slot_well_formed(out_frame_slot)) begin
      nonzero = nonzero_components(out_frame);
      if ((nonzero != 0) != out_frame_flag)
        miss($sformatf("slot starting at edge %0d: flag %0b but %0d components of the output frame have a nonzero syndrome",
                       slots[out_frame_slot].start, out_frame_flag, nonzero));
      outcome_flag[slots[out_frame_slot].start] = out_frame_flag;
      outcome_clean[slots[out_frame_slot].start] = out_frame_matches;
      outcome_digest[slots[out_frame_slot].start] = frame_digest(out_frame);
      if (!out_frame_flag && out_frame_matches)
        frames_clean_seen++;
      if (!out_frame_flag && !out_frame_matches)
        frames_miscorrected++;
    end
    out_frame_slot = -1;
  endfunction

  function automatic void check_word(word_record_t record);
    int window;
    bit well_formed;
    word_t difference;
    slot_t slot;
    slot = slots[record.slot];
    well_formed = slot_well_formed(record.slot);
    words_checked++;

    // frame bookkeeping
    if (record.slot != out_frame_slot) begin
      finish_out_frame();
      out_frame_slot = record.slot;
      out_frame_words = 0;
      out_frame_flag = out_uncorrectable;
      out_frame_matches = 1'b1;
      frames_returned++;
      if (out_uncorrectable === 1'b1)
        frames_flagged++;
      if (verbose)
        $display("slot at edge %0d: %0d words, sof at offset 0 %0b, broken %0b, leaves with flag %b",
                 slot.start, slot.words, slot.sof_first, slot.broken, out_uncorrectable);
      if (well_formed)
        frames_decoded++;
      else
        frames_broken++;
    end
    if (out_uncorrectable !== out_frame_flag)
      miss($sformatf("flag changes within the slot starting at edge %0d (word %0d)", slot.start, record.offset));

    // sof and flips
    if (out_sof !== record.sof)
      miss($sformatf("out_sof %0b for word sampled at edge %0d with in_sof %0b", out_sof, record.sampled, record.sof));
    difference = out_data ^ record.data;
    flips_total += popcount(difference);
    if (out_data !== record.clean)
      out_frame_matches = 1'b0;

    if (!well_formed) begin
      if (out_data !== record.data)
        miss($sformatf("word %0d of a broken slot (start %0d) differs from what was received in %0d bits",
                       record.offset, slot.start, popcount(difference)));
      if (out_uncorrectable !== 1'b1)
        miss($sformatf("word %0d of a broken slot (start %0d) leaves without the flag", record.offset, slot.start));
      return;
    end

    // decoded frame
    if ((difference & pad_mask(record.offset)) != '0)
      miss($sformatf("pad bit of word %0d changed (slot start %0d)", record.offset, slot.start));
    window = window_slot(record.slot);
    if (!slots[window].config_known) begin
      if (record.offset == 0)
        frames_unchecked_config++;
    end else if (!slots[window].decode) begin
      if (out_data !== record.data)
        miss($sformatf("word %0d of an undecoded window (slot start %0d) differs from what was received",
                       record.offset, slot.start));
      if (record.offset == 0)
        frames_checked_undecoded++;
    end else if (record.expect_level == EXPECT_MODEL) begin
      if (out_data !== record.expected)
        miss($sformatf("word %0d (slot start %0d) differs from the window model in %0d bits",
                       record.offset, slot.start, popcount(out_data ^ record.expected)));
      if (record.offset == 0)
        frames_checked_model++;
    end else if (record.expect_level >= EXPECT_RADIUS) begin
      if (out_data !== record.clean)
        miss($sformatf("word %0d (slot start %0d) differs from the sent codeword in %0d bits",
                       record.offset, slot.start, popcount(out_data ^ record.clean)));
      if (record.offset == 0)
        frames_checked_codeword++;
    end else if (record.expect_level == EXPECT_SUBSET) begin
      if (((out_data ^ record.clean) & ~(record.data ^ record.clean)) != '0)
        miss($sformatf("word %0d (slot start %0d) has %0d bits changed that carried no error",
                       record.offset, slot.start, popcount((out_data ^ record.clean) & ~(record.data ^ record.clean))));
      if (record.offset == 0)
        frames_checked_subset++;
    end
    out_frame[record.offset] = out_data;
    out_frame_words++;
    if (record.offset == SLOT - 1)
      finish_out_frame();
  endfunction

  // every valid word leaves exactly LATENCY edges after it was sampled
  function automatic void check_output();
    word_record_t record;
    longint latency;
    if (edge_count < output_checks_from)
      return;
    if (out_valid === 1'b1) begin
      if (out_sof === 1'b1) begin
        if (interval_tracking && last_out_sof_edge >= 0) begin
          if (edge_count - last_out_sof_edge < interval_min)
            interval_min = edge_count - last_out_sof_edge;
          if (edge_count - last_out_sof_edge > interval_max)
            interval_max = edge_count - last_out_sof_edge;
        end
        last_out_sof_edge = edge_count;
      end
      if (pending.size() == 0) begin
        miss("out_valid without a word in flight");
      end else begin
        latency = edge_count - pending[0].sampled;
        if (latency == LATENCY) begin
          record = pending.pop_front();
          if (latency > latency_max)
            latency_max = latency;
          check_word(record);
        end else if (latency > LATENCY) begin
          miss($sformatf("word sampled at edge %0d leaves after %0d cycles", pending[0].sampled, latency));
          if (latency > latency_max)
            latency_max = latency;
          void'(pending.pop_front());
        end else begin
          miss($sformatf("out_valid at edge %0d, but the next word in flight is due at edge %0d",
                         edge_count, pending[0].sampled + LATENCY));
        end
      end
    end else begin
      if (out_valid !== 1'b0 || out_sof !== 1'b0 || out_uncorrectable !== 1'b0 || out_data !== '0)
        miss($sformatf("out_valid %b but out_sof %b, out_uncorrectable %b, out_data nonzero %0d",
                       out_valid, out_sof, out_uncorrectable, out_data !== '0));
    end
    while (pending.size() > 0 && pending[0].sampled + LATENCY <= edge_count) begin
      miss($sformatf("word sampled at edge %0d (slot offset %0d) did not leave at edge %0d",
                     pending[0].sampled, pending[0].offset, pending[0].sampled + LATENCY));
      void'(pending.pop_front());
    end
  endfunction

  // words due up to the loss edge still leave whole, and later ones are lost
  function automatic void core_reset_asserted(longint last_edge);
    word_record_t kept [$];
    copy_due_t kept_copies [$];
    foreach (pending[k]) begin
      if (pending[k].sampled + LATENCY <= last_edge + CORE_RESET_LOSS)
        kept.push_back(pending[k]);
    end
    pending = kept;

    // copies sent close to the reset may be lost or may carry the cleared counters
    foreach (copies_due[k]) begin
      if (copies_due[k].send <= last_edge + CORE_RESET_LOSS + 1) begin
        kept_copies.push_back(copies_due[k]);
        kept_copies[$].optional = 1'b1;
      end
    end
    copies_due = kept_copies;
    foreach (copies[k])
      copies[k].optional = 1'b1;
    ring_count_known = 1'b0;
    core_accepting = 1'b0;
    core_release_scheduled = 1'b0;
    slot_running = 1'b0;
    break_next = 1'b0;
    config_pending = 1'b1;
    resend_scheduled = 1'b0;
    core_ready_low_edge = last_edge + 3;
  endfunction

  // The core's copy takes the reset values, unless a ring write may still be crossing. The resend
  // follows only if the ring node can have seen core_ready low at one of its edges.
  function automatic void core_config_reset();
    if (ring_rst_n === 1'b1 && ring_accepting && !(config_settle_scheduled && config_settle_edge > edge_count)) begin
      core_decode = 1'b1;
      config_pending = 1'b0;
      config_settle_scheduled = 1'b0;
    end
    if ((core_accept_edge + READY_DELAY - core_ready_low_edge) * clk_period_ps > ring_period_ps + clk_period_ps)
      schedule_resend(core_accept_edge + READY_DELAY);
    else
      config_pending = 1'b1;
  endfunction

  function automatic void core_release_check();
    if (!core_accepting && core_release_scheduled && edge_count >= core_accept_edge) begin
      core_accepting = 1'b1;
      core_release_scheduled = 1'b0;
      frames_returned = 0;
      frames_flagged = 0;
      flips_total = 0;
      exact_count = 1'b1;
      model_reset(core_accept_edge);
      core_config_reset();
      copy_schedule(core_accept_edge + READY_DELAY + READY_COPY_DELAY, 1'b0);
    end
  endfunction

  always @(posedge clk) begin
    edge_count++;
    core_release_check();
    config_follow();
    copy_follow();
    check_output();
    track_input();
    if (edge_count > watchdog_edges) begin
      $display("MISS watchdog: run %s still going at edge %0d", test_name, edge_count);
      $display("BENCH FAIL");
      $error("watchdog");
      $finish;
    end
    if (misses > MISS_LIMIT) begin
      $display("BENCH FAIL");
      $error("%0d misses in run %s", misses, test_name);
      $finish;
    end
  end

  // ring node model, sampled on ring_clk
  typedef struct {
    bit valid;
    logic [7:0] data;
    bit check_data;
    bit status_read;
    bit status_either;
    longint status_edge;
    longint status_window;
  } ring_expect_t;

  ring_expect_t ring_expect [$];
  bit ring_release_scheduled;
  longint ring_accept_edge;
  bit ring_reset_scheduled;
  longint ring_reset_edge;
  longint ring_checks_from;
  int run_length;
  logic [7:0] run_header;
  logic [7:0] run_address;
  logic [7:0] run_data;
  bit ring_out_log_valid [256];
  logic [7:0] ring_out_log_data [256];

  function automatic logic [7:0] ring_register(logic [7:0] address, output bit known);
    known = 1'b1;
    case (address)
      ADDRESS_CONTROL: return {6'b0, reg_control};
      ADDRESS_PASS_LIMIT: return {5'b0, reg_pass_limit};
      ADDRESS_REVISION: return 8'(revision);
      default: begin
        if (address >= ADDRESS_FRAMES && address <= ADDRESS_LAST_HOLDS)
          known = 1'b0;
        return 8'h00;
      end
    endcase
  endfunction

  function automatic void ring_defaults();
    reg_control = 2'b11;
    reg_pass_limit = 3'd0;
  endfunction

  // the ring node's registers are in reset from RING_RESET_LOSS edges after ring_rst_n falls up to
  // the edge that first samples ring_in_* again
  function automatic bit ring_node_in_reset(longint at_edge);
    if (at_edge < ring_reset_edge + RING_RESET_LOSS)
      return 1'b0;
    return ring_accept_edge <= ring_reset_edge || at_edge < ring_accept_edge;
  endfunction

  // A copy that loads at edge L sets FLAGGED at the same edge, when its count is new and not zero.
  // A copy whose load may fall into a ring reset, or that a core reset may have cut, may set it.
  function automatic void status_load(copy_t copy);
    longint edges [2];
    int loaded;
    longint first_set;
    longint last_set;
    flag_t flag;
    edges = '{copy.early, copy.late};
    loaded = 0;
    first_set = 0;
    last_set = 0;
    foreach (edges[k]) begin
      if (ring_node_in_reset(edges[k]))
        continue;
      if (loaded == 0)
        first_set = edges[k];
      last_set = edges[k];
      loaded++;
    end
    if (copy.count != 0 && (!ring_count_known || copy.count != ring_count) && loaded > 0) begin
      flag.early = first_set;
      flag.late = last_set;
      flag.optional = copy.optional || !ring_count_known || loaded < 2;
      flags.push_back(flag);
    end
    if (loaded == 2 && !copy.optional) begin
      ring_count = copy.count;
      ring_count_known = 1'b1;
    end else if (loaded > 0 && (copy.optional || copy.count != ring_count)) begin
      ring_count_known = 1'b0;
    end
  endfunction

  function automatic void status_follow();
    while (copies.size() > 0 && copies[0].early <= ring_edge)
      status_load(copies.pop_front());
    if (ring_node_in_reset(ring_edge)) begin
      flags.delete();
      ring_count = 0;
      ring_count_known = 1'b1;
      status_from = ring_edge + 1;
    end
  endfunction

  // A read whose data byte is sampled at edge r returns every set from status_from to r and
  // clears FLAGGED at r + 1, where a set wins. A set that may fall on either side of the window
  // lets the read return either value.
  function automatic void status_expect(inout ring_expect_t expect_byte);
    bit definite;
    bit maybe;
    definite = 1'b0;
    maybe = 1'b0;
    foreach (flags[k]) begin
      if (flags[k].early > ring_edge || flags[k].late < status_from)
        continue;
      if (!flags[k].optional && flags[k].early >= status_from && flags[k].late <= ring_edge)
        definite = 1'b1;
      else
        maybe = 1'b1;
    end
    expect_byte.data = {7'd0, definite};
    expect_byte.check_data = 1'b0;
    expect_byte.status_read = 1'b1;
    expect_byte.status_either = !definite && maybe;
    expect_byte.status_edge = ring_edge;
    expect_byte.status_window = status_from;
    status_from = ring_edge + 1;
  endfunction

  // checks a returned STATUS byte, and narrows each uncertain set down by its value
  function automatic void status_check(ring_expect_t expect_byte, logic [7:0] value);
    flag_t kept [$];
    flag_t flag;
    int candidates;
    bit set;
    longint read_edge;
    read_edge = expect_byte.status_edge;
    set = value[0];
    status_reads++;
    status_last_either = expect_byte.status_either;
    status_last_edge = read_edge;
    if (set)
      status_reads_set++;
    if (value[7:1] != 7'd0)
      miss($sformatf("STATUS read at ring edge %0d returns %h, whose bits 7:1 must be 0", read_edge, value));
    if (expect_byte.status_either)
      status_reads_either++;
    else if (set != expect_byte.data[0])
      miss($sformatf("STATUS read at ring edge %0d returns FLAGGED %0b, expected %0b", read_edge, set, expect_byte.data[0]));
    candidates = 0;
    foreach (flags[k]) begin
      if (flags[k].early <= read_edge && flags[k].late >= expect_byte.status_window)
        candidates++;
    end
    foreach (flags[k]) begin
      flag = flags[k];
      if (flag.early > read_edge) begin
        kept.push_back(flag);
      end else if (flag.late > read_edge) begin
        if (set && candidates == 1 && !expect_byte.data[0])
          continue;
        if (set)
          flag.optional = 1'b1;
        flag.early = read_edge + 1;
        kept.push_back(flag);
      end
    end
    flags = kept;
  endfunction

  function automatic ring_expect_t ring_step(bit valid, logic [7:0] data);
    ring_expect_t expect_byte;
    bit known;
    expect_byte.valid = 1'b0;
    expect_byte.data = 8'h00;
    expect_byte.check_data = 1'b1;
    expect_byte.status_read = 1'b0;
    expect_byte.status_either = 1'b0;
    expect_byte.status_edge = 0;
    expect_byte.status_window = 0;
    if (!ring_accepting) begin
      run_length = 0;
      return expect_byte;
    end
    if (!valid) begin
      if (run_length == 3 && run_header[6:0] == 7'd0 && run_header[7]) begin
        if (run_address == ADDRESS_CONTROL) begin
          reg_control = run_data[1:0];
          config_changed();
        end else if (run_address == ADDRESS_PASS_LIMIT) begin
          reg_pass_limit = run_data[2:0];
          config_changed();
        end
      end
      run_length = 0;
      return expect_byte;
    end
    expect_byte.valid = 1'b1;
    expect_byte.data = data;
    if (run_length == 0) begin
      run_header = data;
      expect_byte.data = {data[7], data[6:0] - 7'd1};
    end else if (run_length == 1) begin
      run_address = data;
    end else if (run_length == 2) begin
      run_data = data;
      if (run_header[6:0] == 7'd0 && !run_header[7] && run_address == ADDRESS_STATUS) begin
        status_expect(expect_byte);
      end else if (run_header[6:0] == 7'd0 && !run_header[7]) begin
        expect_byte.data = ring_register(run_address, known);
        expect_byte.check_data = known;
      end
    end
    run_length++;
    return expect_byte;
  endfunction

  always @(posedge ring_clk) begin
    ring_expect_t expect_byte;
    ring_edge++;
    status_follow();

    // bytes sampled from the second edge after ring_rst_n falls are lost, and the registers reset
    if (ring_reset_scheduled && ring_edge >= ring_reset_edge + RING_RESET_LOSS - 1) begin
      ring_reset_scheduled = 1'b0;
      ring_accepting = 1'b0;
      run_length = 0;
      ring_defaults();
      config_pending = 1'b1;
      config_settle_scheduled = 1'b0;
    end
    if (!ring_accepting && ring_release_scheduled && ring_edge >= ring_accept_edge) begin
      ring_accepting = 1'b1;
      ring_release_scheduled = 1'b0;
      run_length = 0;
      config_changed();
    end

    // output against the model, in reset too
    ring_out_log_valid[ring_edge % 256] = (ring_out_valid === 1'b1);
    ring_out_log_data[ring_edge % 256] = ring_out_data;
    if (ring_expect.size() >= RING_DELAY) begin
      expect_byte = ring_expect.pop_front();
      if (ring_edge >= ring_checks_from) begin
        if (ring_out_valid !== 1'b1 && ring_out_data !== 8'h00)
          miss($sformatf("ring edge %0d: ring_out_data %h while ring_out_valid is %b", ring_edge, ring_out_data,
                         ring_out_valid));
        if (ring_out_valid !== expect_byte.valid)
          miss($sformatf("ring edge %0d: ring_out_valid %b, expected %b", ring_edge, ring_out_valid, expect_byte.valid));
        else if (expect_byte.valid && expect_byte.check_data && ring_out_data !== expect_byte.data)
          miss($sformatf("ring edge %0d: ring_out_data %h, expected %h", ring_edge, ring_out_data, expect_byte.data));
        else if (expect_byte.valid && expect_byte.status_read)
          status_check(expect_byte, ring_out_data);
      end
    end

    // input into the model
    expect_byte = ring_step(ring_in_valid === 1'b1, ring_in_data);
    ring_expect.push_back(expect_byte);
  end

  // ring driver
  longint ring_last_data_edge;

  task automatic ring_idle(int cycles);
    repeat (cycles) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = 8'(random_word());
    end
  endtask

  task automatic ring_byte(logic [7:0] value);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = value;
  endtask

  // three bytes and one idle cycle, noting the edge that samples the data byte
  task automatic ring_packet(bit write, int hop, int address, int data);
    ring_byte({write, 7'(hop)});
    ring_byte(8'(address));
    ring_byte(8'(data));
    ring_last_data_edge = ring_edge + 1;
    ring_idle(1);
  endtask

  function automatic int ring_returned(longint data_edge);
    longint back;
    back = data_edge + RING_DELAY;
    if (!ring_out_log_valid[back % 256]) begin
      miss($sformatf("no byte came back at ring edge %0d", back));
      return -1;
    end
    return ring_out_log_data[back % 256];
  endfunction

  task automatic ring_read(int address, output int value);
    longint data_edge;
    ring_packet(1'b0, 0, address, random_below(256));
    data_edge = ring_last_data_edge;
    while (ring_edge < data_edge + RING_DELAY)
      @(negedge ring_clk);
    value = ring_returned(data_edge);
  endtask

  task automatic ring_write(int address, int data);
    ring_packet(1'b1, 0, address, data);
    ring_idle(2);
  endtask

  task automatic ring_read16(int address, output int value);
    int low;
    int high;
    ring_read(address, low);
    ring_read(address + 1, high);
    value = (high << 8) | low;
  endtask

  task automatic expect_register(int address, int expected, string what);
    int value;
    ring_read(address, value);
    if (value != expected)
      miss($sformatf("%s: register %0h reads %0h, expected %0h", what, address, value, expected));
  endtask

  // a read of STATUS whose value the ring model must know exactly
  task automatic expect_status(int expected, string what);
    int value;
    ring_read(ADDRESS_STATUS, value);
    if (status_last_edge != ring_last_data_edge)
      miss($sformatf("%s: the read of STATUS at ring edge %0d was not checked", what, ring_last_data_edge));
    else if (status_last_either)
      miss($sformatf("%s: FLAGGED at ring edge %0d is not known exactly", what, ring_last_data_edge));
    if (value != expected)
      miss($sformatf("%s: STATUS reads %0h, expected %0h", what, value, expected));
  endtask

  // reads STATUS with its data byte sampled at the given ring edge
  task automatic status_read_at(longint data_edge, output int value);
    @(negedge ring_clk);
    if (ring_edge > data_edge - 4)
      miss($sformatf("bench missed ring edge %0d for a read of STATUS", data_edge));
    while (ring_edge < data_edge - 4)
      @(negedge ring_clk);
    ring_read(ADDRESS_STATUS, value);
    if (ring_last_data_edge != data_edge)
      miss($sformatf("read of STATUS sampled at ring edge %0d instead of %0d", ring_last_data_edge, data_edge));
  endtask

  // FLAGGED is surely set and not yet read
  function automatic bit status_set();
    foreach (flags[k]) begin
      if (!flags[k].optional && flags[k].late <= ring_edge)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // waits until no copy is in flight and the next one loads more than the given number of ring
  // edges later, for at most eight copy intervals
  task automatic wait_copies_clear(int ring_edges);
    longint early;
    longint late;
    longint limit;
    limit = ring_edge + 8 * (SLOT * clk_period_ps / ring_period_ps + 1);
    forever begin
      @(negedge ring_clk);
      if (ring_edge > limit) begin
        miss($sformatf("no gap of %0d ring edges between copies of the counters", ring_edges));
        break;
      end
      if (copies.size() != 0)
        continue;
      if (copies_due.size() == 0)
        break;
      copy_load_edges(copies_due[0].send, early, late);
      if (early > ring_edge + ring_edges)
        break;
    end
  endtask

  // packets for other nodes and reads of the configuration, whose bytes the ring model checks
  bit ring_traffic_on;
  bit ring_traffic_done;

  task automatic ring_pass_through();
    case (random_below(4))
      0: ring_packet(1'b1, random_range(1, 127), random_below(256), random_below(256));
      1: ring_packet(1'b0, random_range(1, 127), random_below(256), random_below(256));
      2: ring_packet(1'b0, 0, random_below(2), random_below(256));
      default: ring_packet(1'b0, 0, ADDRESS_REVISION + random_below(2), random_below(256));
    endcase
    ring_idle(random_below(2));
  endtask

  task automatic ring_background();
    ring_traffic_done = 1'b0;
    while (ring_traffic_on)
      ring_pass_through();
    ring_traffic_done = 1'b1;
  endtask

  // window model, cycle by cycle: decoder schedule and pipeline, correction lanes and credits,
  // crossbar lanes, arbiters, history, fold slots and fold latency
  localparam int LANES = 4 * DECODERS;
  localparam int HISTORY = hpcd_pkg::HISTORY;
  localparam int CREDITS = hpcd_pkg::CREDITS;
  localparam int STALE_AGE = HISTORY - 2;
  localparam int STOP_CYCLE = READ_CYCLES - 1;
  localparam int DISCARD_CYCLE = 121;
  localparam int FLUSH_CYCLE = 123;
  localparam int CAPTURE_CYCLE = 127;
  localparam int FOLD_DELAY = 4;

  typedef struct {
    int component;
    int position;
    int read_time;
  } correction_t;

  // the slot rotation gives bank 0 the first turn in the first cycle after the crossbar's reset,
  // which is the cycle of the core's first sampling edge
  longint rotation_origin;
  bit model_trace;
  int model_last_pick [4];
  word_t model_flips [128];
  bit model_flag;
  int model_passes;
  int model_holds;
  int model_accepted;

  function automatic void model_reset(longint release_edge);
    rotation_origin = release_edge;
    for (int b = 0; b < 4; b++)
      model_last_pick[b] = -1;
  endfunction

  function automatic int model_bank(correction_t entry);
    return position_of[entry.component][entry.position] / 64;
  endfunction

  function automatic int model_bit_id(correction_t entry);
    return 64 * word_of[entry.component][entry.position] + position_of[entry.component][entry.position] % 64;
  endfunction

  // one window of the frame, with window cycle 0 in the given cycle
  function automatic void model_window(input word_t frame [128], int pass_limit, longint start_cycle);
    logic [17:0] syndrome [256];
    correction_t fold_entry [$];
    int fold_cycle [$];

    // slices
    int position [4][DECODERS];
    int passes [4][DECODERS];
    bit open [4];
    int holds [4];
    bit stage_valid [4][DECODERS][6];
    correction_t stage_entry [4][DECODERS][6];
    int stage_count [4][DECODERS][6];
    int stage_second [4][DECODERS][6];
    bit second [4][DECODERS];
    int credits [4][DECODERS];
    bit credits_open [4][DECODERS];
    bit cor_valid [4][DECODERS];
    correction_t cor_entry [4][DECODERS];
    bit slice_credit [4][DECODERS];

    // crossbar
    correction_t lane_entry [LANES][CREDITS];
    int lane_size [LANES];
    bit xbar_credit [LANES];
    bit winner_valid [4];
    correction_t winner [4];
    int winner_age [4];
    bit history_valid [4][HISTORY];
    int history_id [4][HISTORY];

    // one cycle's values
    bit pending [4][DECODERS];
    bit send [4][DECODERS];
    bit last [4][DECODERS];
    bit advance [4][DECODERS];
    bit read [4][DECODERS];
    bit credit_now [4][DECODERS];
    bit pop [LANES];
    bit stale [LANES];
    bit request [4];
    bit grant [4];
    bit free [4];
    int chosen [4];
    int fold_load [4];
    int first_bank;
    int bank;
    int lane;
    int count;
    int first;
    int second_position;
    int component;
    bit drop;
    bit fits;
    correction_t entry;

    frame_syndromes(frame, syndrome);
    for (int w = 0; w < 128; w++)
      model_flips[w] = '0;
    model_accepted = 0;
    for (int s = 0; s < 4; s++) begin
      open[s] = 1'b1;
      holds[s] = 0;
      for (int d = 0; d < DECODERS; d++) begin
        position[s][d] = 0;
        passes[s][d] = 0;
        second[s][d] = 1'b0;
        credits[s][d] = CREDITS;
        credits_open[s][d] = 1'b1;
        cor_valid[s][d] = 1'b0;
        slice_credit[s][d] = 1'b0;
        for (int k = 1; k <= 5; k++)
          stage_valid[s][d][k] = 1'b0;
      end
    end
    for (int l = 0; l < LANES; l++) begin
      xbar_credit[l] = 1'b0;
      lane_size[l] = 0;
    end
    for (int b = 0; b < 4; b++) begin
      winner_valid[b] = 1'b0;
      for (int k = 0; k < HISTORY; k++)
        history_valid[b][k] = 1'b0;
    end

    for (int cycle = 0; cycle <= CAPTURE_CYCLE; cycle++) begin

      // folds visible from this cycle
      for (int n = 0; n < fold_entry.size(); n++) begin
        if (fold_cycle[n] == cycle) begin
          entry = fold_entry[n];
          syndrome[entry.component] ^= syndrome_term[entry.position];
          syndrome[entry.position] ^= syndrome_term[entry.component];
        end
      end

      // slices: lane sends, holds and reads
      for (int s = 0; s < 4; s++) begin
        for (int d = 0; d < DECODERS; d++) begin
          credit_now[s][d] = slice_credit[s][d];
          pending[s][d] = stage_valid[s][d][5] && stage_count[s][d][5] != 0;
          send[s][d] = pending[s][d] && (credits[s][d] != 0 || (credit_now[s][d] && credits_open[s][d]));
          last[s][d] = second[s][d] || stage_count[s][d][5] == 1;
          advance[s][d] = !pending[s][d] || (send[s][d] && last[s][d]);
          read[s][d] = open[s] && advance[s][d] &&
                       !(pass_limit != 0 && position[s][d] == 0 && passes[s][d] == pass_limit);
        end
      end

      // crossbar: stale heads, decisions, fold slots, picks
      for (int l = 0; l < LANES; l++) begin
        stale[l] = 1'b0;
        pop[l] = 1'b0;
        if (lane_size[l] > 0)
          stale[l] = ((cycle + 1 - lane_entry[l][0].read_time) & 127) >= STALE_AGE;
      end
      for (int b = 0; b < 4; b++) begin
        request[b] = 1'b0;
        if (winner_valid[b]) begin
          drop = winner_age[b] >= STALE_AGE;
          for (int k = 0; k < HISTORY; k++) begin
            if (history_valid[b][k] && history_id[b][k] == model_bit_id(winner[b]) && k <= winner_age[b] + 2)
              drop = 1'b1;
          end
          request[b] = !drop;
        end
      end
      first_bank = int'((start_cycle + cycle - rotation_origin) % 4);
      for (int s = 0; s < 4; s++)
        fold_load[s] = 0;
      for (int rank = 0; rank < 4; rank++) begin
        bank = (first_bank + rank) % 4;
        grant[bank] = 1'b0;
        if (request[bank]) begin
          fold_load[winner[bank].component / 64]++;
          fold_load[winner[bank].position / 64]++;
          fits = fold_load[winner[bank].component / 64] <= 2 && fold_load[winner[bank].position / 64] <= 2;
          if (fits) begin
            grant[bank] = 1'b1;
          end else begin
            fold_load[winner[bank].component / 64]--;
            fold_load[winner[bank].position / 64]--;
          end
        end
      end
      for (int b = 0; b < 4; b++) begin
        free[b] = !request[b] || grant[b];
        chosen[b] = -1;
        if (cycle != FLUSH_CYCLE) begin
          for (int n = 1; n <= LANES && chosen[b] < 0; n++) begin
            lane = (model_last_pick[b] + n) % LANES;
            if (lane < 0)
              lane += LANES;
            if (lane_size[lane] > 0 && !stale[lane] && model_bank(lane_entry[lane][0]) == b)
              chosen[b] = lane;
          end
        end
        if (free[b] && chosen[b] >= 0)
          pop[chosen[b]] = 1'b1;
      end
      for (int l = 0; l < LANES; l++) begin
        pop[l] = pop[l] || stale[l];
        if (model_trace && stale[l])
          $display("model %0d lane %0d stale (%0d,%0d) t%0d", start_cycle + cycle, l, lane_entry[l][0].component,
                   lane_entry[l][0].position, lane_entry[l][0].read_time);
      end

      // crossbar edge
      for (int b = 0; b < 4; b++) begin
        for (int k = HISTORY - 1; k > 0; k--) begin
          history_valid[b][k] = history_valid[b][k - 1];
          history_id[b][k] = history_id[b][k - 1];
        end
        history_valid[b][0] = request[b] && grant[b];
        if (model_trace && winner_valid[b])
          $display("model %0d w%0d bank %0d winner (%0d,%0d) t%0d age %0d request %0b grant %0b",
                   start_cycle + cycle, cycle, b, winner[b].component, winner[b].position, winner[b].read_time,
                   winner_age[b], request[b], grant[b]);
        if (request[b] && grant[b]) begin
          history_id[b][0] = model_bit_id(winner[b]);
          model_accepted++;
          model_flips[word_of[winner[b].component][winner[b].position]][position_of[winner[b].component][winner[b].position]] ^= 1'b1;
          fold_entry.push_back(winner[b]);
          fold_cycle.push_back(cycle + FOLD_DELAY);
        end
        if (cycle == FLUSH_CYCLE) begin
          winner_valid[b] = 1'b0;
        end else if (free[b]) begin
          winner_valid[b] = chosen[b] >= 0;
          if (chosen[b] >= 0) begin
            winner[b] = lane_entry[chosen[b]][0];
            model_last_pick[b] = chosen[b];
          end
          winner_age[b] = (cycle + 1 - winner[b].read_time) & 127;
        end else begin
          winner_age[b] = (cycle + 1 - winner[b].read_time) & 127;
        end
      end
      for (int l = 0; l < LANES; l++) begin
        if (pop[l]) begin
          for (int n = 1; n < lane_size[l]; n++)
            lane_entry[l][n - 1] = lane_entry[l][n];
          lane_size[l]--;
        end
      end
      for (int s = 0; s < 4; s++) begin
        for (int d = 0; d < DECODERS; d++) begin
          lane = s * DECODERS + d;
          if (cor_valid[s][d]) begin
            lane_entry[lane][lane_size[lane]] = cor_entry[s][d];
            lane_size[lane]++;
          end
          if (cycle == FLUSH_CYCLE)
            lane_size[lane] = 0;
          slice_credit[s][d] = xbar_credit[lane];
          xbar_credit[lane] = pop[lane];
        end
      end

      // slice edge
      for (int s = 0; s < 4; s++) begin
        bit any_held;
        any_held = 1'b0;
        for (int d = 0; d < DECODERS; d++) begin
          if (pending[s][d] && !send[s][d])
            any_held = 1'b1;

          // correction out
          if (cycle == DISCARD_CYCLE) begin
            cor_valid[s][d] = 1'b0;
            second[s][d] = 1'b0;
          end else begin
            cor_valid[s][d] = send[s][d];
            if (send[s][d]) begin
              cor_entry[s][d] = stage_entry[s][d][5];
              cor_entry[s][d].position = second[s][d] ? stage_second[s][d][5] : stage_entry[s][d][5].position;
              second[s][d] = !last[s][d];
              if (model_trace)
                $display("model %0d cor %0d (%0d,%0d) t%0d", start_cycle + cycle + 1, s * DECODERS + d,
                         cor_entry[s][d].component, cor_entry[s][d].position, cor_entry[s][d].read_time);
            end
          end

          // credits, frozen from the discard
          if (cycle == DISCARD_CYCLE)
            credits_open[s][d] = 1'b0;
          else if (credits_open[s][d])
            credits[s][d] = credits[s][d] - int'(send[s][d]) + int'(credit_now[s][d]);

          // pipeline
          if (cycle == DISCARD_CYCLE) begin
            for (int k = 1; k <= 5; k++)
              stage_valid[s][d][k] = 1'b0;
          end else if (advance[s][d]) begin
            for (int k = 5; k > 1; k--) begin
              stage_valid[s][d][k] = stage_valid[s][d][k - 1];
              stage_entry[s][d][k] = stage_entry[s][d][k - 1];
              stage_count[s][d][k] = stage_count[s][d][k - 1];
              stage_second[s][d][k] = stage_second[s][d][k - 1];
            end
            stage_valid[s][d][1] = read[s][d];
            if (read[s][d]) begin
              component = 64 * s + d + DECODERS * position[s][d];
              count = component_decode(component, syndrome[component], first, second_position);
              stage_entry[s][d][1].component = component;
              stage_entry[s][d][1].position = first;
              stage_entry[s][d][1].read_time = cycle;
              stage_count[s][d][1] = count;
              stage_second[s][d][1] = second_position;
            end
          end

          // schedule
          if (read[s][d]) begin
            if (position[s][d] == 0)
              passes[s][d]++;
            position[s][d] = (position[s][d] + 1) % ((64 - d + DECODERS - 1) / DECODERS);
          end
        end
        if (any_held && holds[s] < 255)
          holds[s]++;
        if (cycle == STOP_CYCLE)
          open[s] = 1'b0;
      end
    end

    // capture
    model_flag = 1'b0;
    for (int c = 0; c < 256; c++) begin
      if (syndrome[c] != '0)
        model_flag = 1'b1;
    end
    model_passes = passes[0][0];
    model_holds = 0;
    for (int s = 0; s < 4; s++)
      model_holds += holds[s];
    if (model_holds > 255)
      model_holds = 255;
  endfunction

  // frame building
  word_t frame_clean [128];
  word_t frame_sent [128];
  int frame_errors;
  bit element_used [int];
  int error_count_of [256];

  // set when the window model has predicted the frame's output
  bit frame_modeled;

  function automatic void new_frame(bit zero_codeword);
    int mask;
    element_used.delete();
    frame_errors = 0;
    frame_modeled = 1'b0;
    for (int c = 0; c < 256; c++)
      error_count_of[c] = 0;
    mask = zero_codeword ? 0 : random_range(1, 255);
    for (int w = 0; w < 128; w++) begin
      frame_clean[w] = '0;
      for (int c = 0; c < codeword_total; c++) begin
        if (mask[c])
          frame_clean[w] = frame_clean[w] ^ codeword_lines[128 * c + w];
      end
      frame_clean[w][255 - w] = 1'(random_word());
      frame_sent[w] = frame_clean[w];
    end
  endfunction

  // flips element {a, b} in the sent frame
  function automatic void add_error(int a, int b);
    int key;
    if (a == b) begin
      miss($sformatf("bench asked for the diagonal element {%0d, %0d}", a, b));
      return;
    end
    key = (a < b) ? a * 256 + b : b * 256 + a;
    if (element_used.exists(key)) begin
      miss($sformatf("bench asked for element {%0d, %0d} twice", a, b));
      return;
    end
    element_used[key] = 1'b1;
    frame_sent[word_of[a][b]][position_of[a][b]] ^= 1'b1;
    frame_errors++;
    error_count_of[a]++;
    error_count_of[b]++;
  endfunction

  function automatic void add_random_errors(int count);
    int a;
    int b;
    int key;
    int placed;
    placed = 0;
    while (placed < count) begin
      a = random_below(256);
      b = random_below(256);
      if (a == b)
        continue;
      key = (a < b) ? a * 256 + b : b * 256 + a;
      if (element_used.exists(key))
        continue;
      add_error(a, b);
      placed++;
    end
  endfunction

  // random errors, at most two in any component
  function automatic void add_spread_errors(int count);
    int a;
    int b;
    int key;
    int placed;
    placed = 0;
    while (placed < count) begin
      a = random_below(256);
      b = random_below(256);
      if (a == b || error_count_of[a] >= 2 || error_count_of[b] >= 2)
        continue;
      key = (a < b) ? a * 256 + b : b * 256 + a;
      if (element_used.exists(key))
        continue;
      add_error(a, b);
      placed++;
    end
  endfunction

  // word drivers: values change on the falling edge, the dut samples on the next rising edge
  task automatic drive_word(bit sof, word_t data, word_t clean, int expect_level, word_t expected = '0);
    @(negedge clk);
    in_valid = 1'b1;
    in_sof = sof;
    in_data = data;
    drive_clean = clean;
    drive_expected = expected;
    drive_expect = expect_level;
  endtask

  task automatic drive_idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      in_valid = 1'b0;
      in_sof = random_below(8) == 0;
      in_data = random_data();
      drive_clean = '0;
      drive_expect = EXPECT_NONE;
    end
  endtask

  // sends words first .. last of the built frame, in_sof on word 0
  // what the checker may expect of the built frame
  // at most two errors, or three that do not all lie in one component
  function automatic bit within_radius();
    if (frame_errors > 3)
      return 1'b0;
    return two_per_component();
  endfunction

  function automatic bit two_per_component();
    for (int c = 0; c < 256; c++) begin
      if (error_count_of[c] > 2)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int frame_expectation();
    if (frame_errors == 0)
      return EXPECT_EXACT;
    if (within_radius())
      return EXPECT_RADIUS;
    if (two_per_component())
      return EXPECT_SUBSET;
    return EXPECT_NONE;
  endfunction

  task automatic send_words(int first, int last);
    int level;
    level = frame_modeled ? EXPECT_MODEL : frame_expectation();
    if (!two_per_component())
      exact_count = 1'b0;
    for (int w = first; w <= last; w++)
      drive_word(w == 0, frame_sent[w], frame_clean[w], level, frame_sent[w] ^ model_flips[w]);
  endtask

  task automatic send_frame();
    send_words(0, 127);
  endtask

  // edge that samples the next word driven from a falling edge of clk
  function automatic longint next_edge();
    return edge_count + 2;
  endfunction

  // drives filler words until the next word driven is sampled at the given edge
  task automatic fill_until(longint sample_edge, bit valid);
    while (edge_count < sample_edge - 2) begin
      if (valid)
        drive_word(1'b0, random_data(), '0, EXPECT_NONE);
      else
        drive_idle(1);
    end
    if (edge_count != sample_edge - 2)
      miss($sformatf("bench missed its own sample edge %0d", sample_edge));
  endtask

  // core_ready rises less than a clk period after a ring edge, so that the ring node samples it
  // almost a whole ring period later and the resend lands as late as it can
  function automatic bit ready_after_ring_edge(longint last_low_edge);
    longint since_ps;
    since_ps = (clk_edge_ps(last_low_edge + CORE_RESET_ACCEPT + READY_DELAY) - ring_first_rise_ps) % ring_period_ps;
    return since_ps >= 50 && since_ps < clk_period_ps;
  endfunction

  // resets
  task automatic pulse_core_reset(int cycles_low, bit late_resend = 1'b0);
    longint last_edge;
    @(negedge clk);
    last_edge = edge_count;
    rst_n = 1'b0;
    core_reset_asserted(last_edge);
    repeat (cycles_low) @(negedge clk);
    while (late_resend && !ready_after_ring_edge(edge_count))
      @(negedge clk);
    rst_n = 1'b1;
    core_accept_edge = edge_count + CORE_RESET_ACCEPT;
    core_release_scheduled = 1'b1;
    $display("rst_n low after edge %0d, high after edge %0d, first sample at edge %0d", last_edge, edge_count,
             core_accept_edge);
  endtask

  // asserts ring_rst_n at once, on a falling edge of ring_clk
  function automatic void ring_reset_now();
    ring_rst_n = 1'b0;
    ring_release_scheduled = 1'b0;
    ring_reset_scheduled = 1'b1;
    ring_reset_edge = ring_edge;
    config_pending = 1'b1;
    config_settle_scheduled = 1'b0;
    resend_scheduled = 1'b0;
  endfunction

  task automatic assert_ring_reset();
    @(negedge ring_clk);
    ring_reset_now();
  endtask

  // drives valid bytes, which the node must ignore, until it leaves reset, and returns when the next
  // byte driven is sampled in the first cycle after the reset
  task automatic release_ring_reset();
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_accept_edge = ring_edge + RING_RESET_ACCEPT;
    ring_release_scheduled = 1'b1;
    ring_in_valid = 1'b1;
    ring_in_data = 8'(random_word());
    while (ring_edge < ring_accept_edge - 2) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = 8'(random_word());
    end
  endtask

  task automatic wait_edges(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_until_edge(longint target);
    while (edge_count < target)
      @(negedge clk);
  endtask

  task automatic wait_drained();
    while (pending.size() > 0)
      @(negedge clk);
  endtask

  // lets captures of idle slots copy every counter to the ring
  task automatic quiesce();
    drive_idle(1);
    wait_drained();
    wait_edges(3 * SLOT + 40);
  endtask

  task automatic check_counters(string when);
    int frames;
    int flagged;
    int corrected;
    int difference;
    string accounting;
    ring_read16(ADDRESS_FRAMES, frames);
    ring_read16(ADDRESS_UNCORRECTABLE, flagged);
    ring_read16(ADDRESS_CORRECTED, corrected);
    accounting = exact_count ? "one correction per bit" : "corrections may exceed the bits";
    $display("counters %s: FRAMES %0d UNCORRECTABLE %0d CORRECTED %0d (bench: %0d frames, %0d flagged, %0d bits changed, %s)",
             when, frames, flagged, corrected, frames_returned, frames_flagged, flips_total, accounting);
    if (frames != (frames_returned & 16'hffff))
      miss($sformatf("%s: FRAMES reads %0d, %0d slots returned words", when, frames, frames_returned));
    if (flagged != (frames_flagged & 16'hffff))
      miss($sformatf("%s: UNCORRECTABLE reads %0d, %0d slots returned flagged", when, flagged, frames_flagged));
    difference = (corrected - int'(flips_total & 16'hffff)) & 16'hffff;
    if (exact_count && difference != 0)
      miss($sformatf("%s: CORRECTED reads %0d, but %0d bits were changed by frames within two errors per component",
                     when, corrected, flips_total));
    if (difference[0] || difference > 16'h8000)
      miss($sformatf("%s: CORRECTED reads %0d, but %0d bits were changed", when, corrected, flips_total));
  endtask

  // passes and holds of the frame whose slot starts at the given edge
  task automatic read_frame_results(longint slot_start, output int passes, output int holds);
    wait_until_edge(slot_start + CAPTURE_OFFSET + 40);
    ring_read(ADDRESS_LAST_PASSES, passes);
    ring_read(ADDRESS_LAST_HOLDS, holds);
    if (edge_count >= slot_start + CAPTURE_OFFSET + SLOT)
      miss($sformatf("results of the slot starting at %0d read too late (edge %0d)", slot_start, edge_count));
  endtask

  function automatic void print_summary();
    $display("run %s: %0d words checked, %0d decoded frames (%0d compared with the codeword, %0d with the window model, %0d with the errors, %0d with the input), %0d broken slots, %0d unchecked config",
             test_name, words_checked, frames_decoded, frames_checked_codeword, frames_checked_model, frames_checked_subset,
             frames_checked_undecoded, frames_broken, frames_unchecked_config);
    $display("run %s: %0d frames returned as sent with a clear flag, %0d with a clear flag but another codeword",
             test_name, frames_clean_seen, frames_miscorrected);
    $display("run %s: %0d reads of STATUS, %0d returned FLAGGED, %0d could go either way", test_name, status_reads,
             status_reads_set, status_reads_either);
  endfunction

  // both resets fall after time 0, so that their synchronizers see an edge
  task automatic start_run();
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    in_valid = 1'b0;
    in_sof = 1'b0;
    in_data = '0;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    drive_clean = '0;
    drive_expect = EXPECT_NONE;
    #0.2;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_reset_asserted(0);
    config_settle = (CONFIG_SETTLE * ring_period_ps + 3999) / 4000;
    wait_edges(24);
    release_ring_reset();
    ring_idle(1);
    @(negedge clk);
    rst_n = 1'b1;
    core_accept_edge = edge_count + CORE_RESET_ACCEPT;
    core_release_scheduled = 1'b1;
    fill_until(core_accept_edge, 1'b1);
    drive_idle(1);
    wait_until_edge(core_accept_edge + 8);
    while (config_pending)
      @(negedge clk);
  endtask

  // frames sent back to back, with the passes and holds of each read through the ring
  longint train_starts [$];
  int train_passes [$];
  int train_holds [$];

  task automatic read_train_results(int frames, int first = 0);
    int passes;
    int holds;
    for (int n = first; n < first + frames; n++) begin
      while (train_starts.size() <= n)
        @(negedge clk);
      read_frame_results(train_starts[n], passes, holds);
      train_passes.push_back(passes);
      train_holds.push_back(holds);
    end
  endtask

  task automatic wait_outcome(longint slot_start);
    while (!outcome_flag.exists(slot_start) && edge_count < slot_start + LATENCY + SLOT + 8)
      @(negedge clk);
    if (!outcome_flag.exists(slot_start))
      miss($sformatf("the frame of the slot starting at edge %0d did not leave whole", slot_start));
  endtask

  function automatic string outcome_text(longint slot_start);
    if (!outcome_flag.exists(slot_start))
      return "not returned whole";
    if (outcome_flag[slot_start])
      return outcome_clean[slot_start] ? "flagged, yet as sent" : "flagged";
    return outcome_clean[slot_start] ? "returned as sent" : "another codeword";
  endfunction

  // waits for the config to settle, then sends one frame alone and reads its passes and holds
  task automatic probe_frame(output longint start, output int passes, output int holds);
    wait_edges(config_settle + 8);
    start = next_edge();
    fork
      begin
        send_frame();
        drive_idle(1);
      end
      read_frame_results(start, passes, holds);
    join
  endtask

  task automatic expect_passes(int passes, int expected, string what);
    if (passes != expected)
      miss($sformatf("%s: LAST_PASSES %0d, expected %0d", what, passes, expected));
  endtask

  task automatic run_workload();
    int frames;
    int passes_max;
    int passes_min;
    int holds_max;
    string passes_text;
    frames = 40;
    interval_tracking = 1'b1;
    $display("FIGURE traffic_start_ns %0d", $rtoi($realtime));
    fork
      begin
        for (int n = 0; n < frames; n++) begin
          new_frame(1'b0);
          add_spread_errors(random_range(5, 30));
          train_starts.push_back(next_edge());
          send_frame();
        end
        drive_idle(1);
      end
      read_train_results(frames);
    join
    wait_drained();
    interval_tracking = 1'b0;
    $display("FIGURE traffic_end_ns %0d", $rtoi($realtime));

    passes_max = 0;
    passes_min = 99;
    holds_max = 0;
    passes_text = "";
    foreach (train_passes[n]) begin
      passes_text = {passes_text, $sformatf(" %0d", train_passes[n])};
      if (train_passes[n] > passes_max)
        passes_max = train_passes[n];
      if (train_passes[n] < passes_min)
        passes_min = train_passes[n];
      if (train_holds[n] > holds_max)
        holds_max = train_holds[n];
      if (train_passes[n] < 1 || train_passes[n] > FULL_PASSES)
        miss($sformatf("frame %0d: LAST_PASSES %0d outside 1 to %0d", n, train_passes[n], FULL_PASSES));
    end
    $display("passes used per frame (LAST_PASSES):%s", passes_text);
    $display("passes used: %0d to %0d of %0d, largest LAST_HOLDS %0d", passes_min, passes_max, FULL_PASSES, holds_max);
    if (interval_min != SLOT || interval_max != SLOT)
      miss($sformatf("frame starts at the output %0d to %0d cycles apart", interval_min, interval_max));
    if (latency_max != LATENCY)
      miss($sformatf("largest word latency %0d", latency_max));
    $display("FIGURE frame_interval_cycles %0d", interval_max);
    $display("FIGURE word_latency_cycles %0d", latency_max);
    $display("FIGURE passes_used_max %0d", passes_max);
    $display("FIGURE hold_cycles_max %0d", holds_max);
  endtask

  // components i, j whose first reads lie the given number of cycles apart
  task automatic pick_pair(int slice_i, int slice_j, int offset, output int i, output int j);
    int first;
    int local_i;
    int local_j;
    do begin
      first = random_range(0, LIST_LENGTH - 1 - offset);
      local_i = DECODERS * first + random_below(DECODERS);
      local_j = DECODERS * (first + offset) + random_below(DECODERS);
    end while (local_i > 63 || local_j > 63 || (slice_i == slice_j && local_i == local_j));
    i = 64 * slice_i + local_i;
    j = 64 * slice_j + local_j;
    if (first_read(j, DECODERS) - first_read(i, DECODERS) != offset)
      miss("bench pair placement");
  endtask

  // one decoder's first four components hold single errors in bank 0, while the other
  // lanes into bank 0 are kept full, so its corrections wait longer than its pass
  function automatic void add_backlog(int decoder);
    int slice2_next;
    int slice3_next;
    int partner;
    bit to_slice3;
    for (int k = 0; k < 4; k++)
      add_error(decoder + DECODERS * k, 254 - decoder - DECODERS * k);
    slice2_next = 128;
    slice3_next = 192;
    to_slice3 = 1'b0;
    for (int a = 0; a < 64; a++) begin
      if (a % DECODERS == decoder)
        continue;
      // slice 3 partners stay below those of the four components above (244 to 254)
      if (to_slice3 && slice3_next <= 243 && slice3_next <= 254 - a) begin
        partner = slice3_next;
        slice3_next++;
      end else begin
        partner = slice2_next;
        slice2_next++;
      end
      to_slice3 = !to_slice3;
      add_error(a, partner);
    end
  endfunction

  task automatic run_single_error();
    int slice_pairs [4][2];
    int single_frames;
    int corrected;
    int i;
    int j;
    longint starts [$];
    int errors [$];
    slice_pairs = '{'{0, 1}, '{1, 3}, '{2, 2}, '{3, 0}};

    // partner read 0 to LIST_LENGTH - 1 cycles after the first component, then
    // same-cycle pairs from two slices
    fork
      begin
        for (int offset = 0; offset < LIST_LENGTH; offset++) begin
          for (int variant = 0; variant < 2; variant++) begin
            pick_pair(slice_pairs[(offset + variant) % 4][0], slice_pairs[(offset + variant) % 4][1], offset, i, j);
            new_frame(1'b0);
            add_error(i, j);
            train_starts.push_back(next_edge());
            send_frame();
          end
        end
        for (int slice_a = 0; slice_a < 4; slice_a++) begin
          for (int slice_b = slice_a + 1; slice_b < 4; slice_b++) begin
            pick_pair(slice_a, slice_b, 0, i, j);
            new_frame(1'b0);
            add_error(i, j);
            train_starts.push_back(next_edge());
            send_frame();
          end
        end
        drive_idle(1);
      end
      read_train_results(2 * LIST_LENGTH + 6);
    join
    single_frames = train_starts.size();
    foreach (train_holds[k]) begin
      if (train_holds[k] != 0)
        miss($sformatf("single-error frame %0d: LAST_HOLDS %0d", k, train_holds[k]));
    end

    // each single error is corrected by exactly one accepted correction
    quiesce();
    ring_read16(ADDRESS_CORRECTED, corrected);
    $display("%0d single-error frames, CORRECTED %0d", single_frames, corrected);
    if (corrected != single_frames)
      miss($sformatf("CORRECTED %0d after %0d single-error frames", corrected, single_frames));
    if (frames_checked_codeword != single_frames)
      miss($sformatf("%0d of %0d single-error frames compared with their codeword", frames_checked_codeword, single_frames));

    // a component read again before its own fold lands
    for (int decoder = 0; decoder < 2; decoder++) begin
      new_frame(1'b0);
      add_backlog(decoder);
      errors.push_back(frame_errors);
      starts.push_back(next_edge());
      send_frame();
    end
    drive_idle(1);
    foreach (starts[k]) begin
      wait_outcome(starts[k]);
      $display("backlog frame for decoder %0d (%0d errors): %s", k, errors[k], outcome_text(starts[k]));
    end
  endtask

  // list position k of decoder d in slice s
  function automatic int lane_component(int slice, int decoder, int position);
    return 64 * slice + decoder + DECODERS * position;
  endfunction

  function automatic bit in_list(int decoder, int position);
    return DECODERS * position + decoder < 64;
  endfunction

  function automatic int bank_of(int a, int b);
    return position_of[a][b] / 64;
  endfunction

  // errors between neighbours in one decoder's list, so that only that decoder's lane corrects them
  function automatic void add_lane_chain(int slice, int decoder, int first, int length);
    for (int k = first; k < first + length - 1; k++)
      add_error(lane_component(slice, decoder, k), lane_component(slice, decoder, k + 1));
  endfunction

  // per_position errors at each of the first positions of a bank, with partners in other slices
  function automatic void add_bank_load(int bank, int positions, int per_position);
    int p;
    int r;
    int w;
    int key;
    int placed;
    for (int k = 0; k < positions; k++) begin
      p = 64 * bank + k;
      placed = 0;
      for (int step = 0; step < 128 && placed < per_position; step++) begin
        w = (37 * k + 53 * step) % 128;
        r = row_of[w][p];
        if (r < 0 || r / 64 == bank || error_count_of[r] >= 2 || error_count_of[p] >= 2)
          continue;
        key = (r < p) ? r * 256 + p : p * 256 + r;
        if (element_used.exists(key))
          continue;
        add_error(r, p);
        placed++;
      end
    end
  endfunction

  // an error in the given bank, read first at list position k by a decoder of reader_slice, with
  // exactly one of its components in fold_slice and its partner read at least 15 positions later
  function automatic bit add_fold_error(int bank, int fold_slice, int reader_slice, int decoder, int k);
    int reader;
    int partner;
    reader = lane_component(reader_slice, decoder, k);
    if (error_count_of[reader] != 0)
      return 1'b0;
    for (int n = 0; n < 256; n++) begin
      partner = (101 * n + 7 * k) % 256;
      if (partner == reader || error_count_of[partner] != 0)
        continue;
      if (first_read(partner, DECODERS) < k + 15 || bank_of(reader, partner) != bank)
        continue;
      if ((reader / 64 == fold_slice) == (partner / 64 == fold_slice))
        continue;
      add_error(reader, partner);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // every bank that can fold once into fold_slice decides a correction in one cycle, so the slice
  // is asked for three folds, and with all_banks the fourth bank decides one as well
  function automatic int add_fold_burst(int fold_slice, int k, bit all_banks);
    bit lane_used [int];
    int placed;
    int lane;
    placed = 0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int n = 0; n < LANES; n++) begin
        lane = (n + 2 * bank + 1) % LANES;
        if (lane_used.exists(lane))
          continue;
        if (add_fold_error(bank, fold_slice, lane / DECODERS, lane % DECODERS, k)) begin
          lane_used[lane] = 1'b1;
          placed++;
          break;
        end
      end
    end
    if (all_banks) begin
      for (int bank = 0; bank < 4; bank++) begin
        for (int n = 0; n < LANES; n++) begin
          lane = (n + 2 * bank + 1) % LANES;
          if (lane_used.exists(lane) || lane / DECODERS == fold_slice)
            continue;
          if (add_fold_error(bank, (fold_slice + 2) % 4, lane / DECODERS, lane % DECODERS, k)) begin
            lane_used[lane] = 1'b1;
            placed++;
            break;
          end
        end
        if (placed == 4)
          break;
      end
    end
    return placed;
  endfunction

  // one error between the components that two lanes read at each list position, the lanes
  // paired as in one round of a round-robin tournament, so that over all rounds every decoder
  // decodes single errors at the positions of every other decoder's components
  function automatic void add_lane_pairs(int round);
    int a;
    int b;
    for (int k = 0; k < LIST_LENGTH; k++) begin
      for (int i = 0; i < LANES / 2; i++) begin
        a = (i == 0) ? LANES - 1 : (round + i) % (LANES - 1);
        b = (i == 0) ? round : (round - i + LANES - 1) % (LANES - 1);
        if (in_list(a % DECODERS, k) && in_list(b % DECODERS, k))
          add_error(lane_component(a / DECODERS, a % DECODERS, k), lane_component(b / DECODERS, b % DECODERS, k));
      end
    end
  endfunction

  // every decoder reads a component with one error in each of the first half of its list
  // positions, the partner a random component of the second half, so that every cycle brings a
  // correction from every lane in a random mix of banks and slices
  function automatic void add_dense_errors();
    int reader;
    int partner;
    int key;
    for (int k = 0; k < LIST_LENGTH / 2; k++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (!in_list(lane % DECODERS, k))
          continue;
        reader = lane_component(lane / DECODERS, lane % DECODERS, k);
        for (int attempt = 0; attempt < 1000; attempt++) begin
          partner = random_below(256);
          key = (reader < partner) ? reader * 256 + partner : partner * 256 + reader;
          if (first_read(partner, DECODERS) < LIST_LENGTH / 2 || error_count_of[partner] >= 2 || element_used.exists(key))
            continue;
          add_error(reader, partner);
          break;
        end
      end
    end
  endfunction

  // heavy frames: bursts that the window cannot finish, loads that it covers, lane pairings and
  // dense traffic, and last some covered loads again with one pass per window
  localparam int HEAVY_BURSTS = 9;
  localparam int HEAVY_COVERED = 8;
  localparam int HEAVY_PAIRED = LANES - 1;
  localparam int HEAVY_DENSE = 3;
  localparam int HEAVY_LIMITED = 3;
  localparam int HEAVY_FIRST_LIMITED = HEAVY_BURSTS + HEAVY_COVERED + HEAVY_PAIRED + HEAVY_DENSE;
  localparam int HEAVY_FRAMES = HEAVY_FIRST_LIMITED + HEAVY_LIMITED;

  function automatic bit heavy_covered(int k);
    return (k >= HEAVY_BURSTS && k < HEAVY_BURSTS + HEAVY_COVERED) || k >= HEAVY_FIRST_LIMITED;
  endfunction

  // builds heavy frame k and returns its description
  function automatic string build_heavy_frame(int k);
    int variant;
    new_frame(1'b0);

    // bursts
    if (k < HEAVY_BURSTS) begin
      case (k)
        0: begin
          // every bit in slice 0's bank, two errors in each of components 0 to 63
          for (int a = 0; a < 64; a++) begin
            add_error(a, 191 - a);
            add_error(a, 254 - a);
          end
          return "two errors in each of components 0 to 63, all in bank 0";
        end
        1: begin
          for (int p = 0; p < 64; p++) begin
            add_error(p, 128 + p);
            add_error(p, 128 + (p + 1) % 64);
          end
          return "errors at {p, 128+p} and {p, 128+(p+1 mod 64)}";
        end
        2: begin
          // both components of every error fold into slice 0
          for (int a = 0; a < 64; a++)
            add_error(a, (a + 1) % 64);
          return "ring of errors inside slice 0, every fold into slice 0";
        end
        3: begin
          add_spread_errors(60);
          return "60 random errors, at most two in any component";
        end
        4, 5, 6: begin
          add_bank_load(k - 3, 64, 2);
          return $sformatf("two errors at each position of bank %0d", k - 3);
        end
        7: begin
          for (int slice = 2; slice < 4; slice++) begin
            for (int a = 0; a < 64; a++)
              add_error(64 * slice + a, 64 * slice + (a + 1) % 64);
          end
          return "rings of errors inside slices 2 and 3";
        end
        default: begin
          return "no errors, after the bursts";
        end
      endcase
    end

    // covered loads
    variant = k - HEAVY_BURSTS;
    if (variant < HEAVY_COVERED) begin
      case (variant)
        0: begin
          for (int slice = 0; slice < 4; slice++) begin
            for (int decoder = 0; decoder < DECODERS; decoder++)
              add_lane_chain(slice, decoder, 0, LIST_LENGTH / 2);
          end
          return $sformatf("chains of %0d components in every decoder's list", LIST_LENGTH / 2);
        end
        1: begin
          add_bank_load(0, 24, 1);
          add_bank_load(2, 24, 1);
          return "24 errors in each of banks 0 and 2";
        end
        2, 3, 4, 5: begin
          int placed;
          placed = add_fold_burst(variant - 2, 1, 1'b0) + add_fold_burst(variant - 2, 7, 1'b1);
          return $sformatf("%0d corrections in two cycles, three folds into slice %0d each", placed, variant - 2);
        end
        6: begin
          add_lane_chain(0, 0, 0, LIST_LENGTH);
          add_lane_chain(3, DECODERS - 1, 0, LIST_LENGTH);
          add_spread_errors(24);
          return "two full chains and 24 random errors";
        end
        default: begin
          add_bank_load(random_below(4), 32, 1);
          add_spread_errors(20);
          return "32 errors in one bank and 20 random errors";
        end
      endcase
    end

    // pairings and dense traffic
    variant -= HEAVY_COVERED;
    if (variant < HEAVY_PAIRED) begin
      add_lane_pairs(variant);
      return $sformatf("lanes paired in round %0d, one error in every component", variant);
    end
    variant -= HEAVY_PAIRED;
    if (variant < HEAVY_DENSE) begin
      add_dense_errors();
      return "every lane with a correction in each of the first half-pass cycles";
    end

    // covered loads, one pass
    variant -= HEAVY_DENSE;
    case (variant)
      0: begin
        for (int slice = 0; slice < 4; slice++) begin
          for (int decoder = 0; decoder < DECODERS; decoder++)
            add_lane_chain(slice, decoder, decoder + slice, LIST_LENGTH / 2);
        end
        return $sformatf("chains of %0d components in every decoder's list, shifted", LIST_LENGTH / 2);
      end
      1: begin
        add_bank_load(1, 24, 1);
        add_bank_load(3, 24, 1);
        return "24 errors in each of banks 1 and 3";
      end
      default: begin
        add_bank_load(2, 20, 1);
        add_spread_errors(8);
        return "20 errors in bank 2 and 8 random errors";
      end
    endcase
  endfunction

  task automatic run_heavy();
    string names [$];
    int errors [$];
    int model_passes_of [$];
    int model_holds_of [$];
    bit model_flag_of [$];

    // early stop off, so that every window runs its full length as the model does
    ring_write(ADDRESS_CONTROL, 1);
    wait_edges(config_settle + 8);
    for (int train = 0; train < 2; train++) begin
      int first;
      int last;
      first = (train == 0) ? 0 : HEAVY_FIRST_LIMITED;
      last = (train == 0) ? HEAVY_FIRST_LIMITED - 1 : HEAVY_FRAMES - 1;

      // one pass per window in the second train, so that a correction lost or dropped in
      // the first pass cannot be made good by a later one
      if (train == 1) begin
        ring_write(ADDRESS_PASS_LIMIT, 1);
        wait_edges(config_settle + 8);
      end
      fork
        begin
          for (int k = first; k <= last; k++) begin
            names.push_back(build_heavy_frame(k));
            errors.push_back(frame_errors);
            train_starts.push_back(next_edge());
            model_window(frame_sent, train, train_starts[k] + SWAP_OFFSET + 1);
            frame_modeled = 1'b1;
            model_passes_of.push_back(model_passes);
            model_holds_of.push_back(model_holds);
            model_flag_of.push_back(model_flag);
            send_frame();
          end
          drive_idle(1);
        end
        begin
          int value;
          read_train_results(last - first + 1, first);
          ring_read(ADDRESS_STATUS, value);
          $display("STATUS %0h after heavy frames %0d to %0d", value, first, last);
        end
      join
    end

    foreach (train_starts[k]) begin
      wait_outcome(train_starts[k]);
      $display("heavy frame %0d, %s: %0d errors, %s, LAST_PASSES %0d, LAST_HOLDS %0d",
               k, names[k], errors[k], outcome_text(train_starts[k]), train_passes[k], train_holds[k]);
      if (train_passes[k] != model_passes_of[k] || train_holds[k] != model_holds_of[k] ||
          (outcome_flag.exists(train_starts[k]) && outcome_flag[train_starts[k]] != model_flag_of[k]))
        miss($sformatf("heavy frame %0d: LAST_PASSES %0d, LAST_HOLDS %0d, flag %0b, but the window model gives %0d, %0d, %0b",
                       k, train_passes[k], train_holds[k], outcome_flag[train_starts[k]], model_passes_of[k],
                       model_holds_of[k], model_flag_of[k]));
      if (k >= HEAVY_FIRST_LIMITED)
        expect_passes(train_passes[k], 1, $sformatf("heavy frame %0d with pass limit 1", k));
      if (heavy_covered(k) && outcome_text(train_starts[k]) != "returned as sent")
        miss($sformatf("heavy frame %0d, whose load the window covers: %s", k, outcome_text(train_starts[k])));
    end
    if (train_passes[HEAVY_BURSTS - 1] < 1 || train_passes[HEAVY_BURSTS - 1] > FULL_PASSES)
      miss($sformatf("LAST_PASSES %0d after the clean frame", train_passes[HEAVY_BURSTS - 1]));
    ring_write(ADDRESS_CONTROL, 3);
    ring_write(ADDRESS_PASS_LIMIT, 0);
  endtask

  task automatic send_fragment(int words);
    new_frame(1'b0);
    add_random_errors(random_below(4));
    send_words(0, words - 1);
  endtask

  task automatic send_radius_frame();
    new_frame(1'b0);
    add_random_errors(random_below(4));
    send_frame();
  endtask

  // a slot without its last word is broken, so the frame leaves flagged
  task automatic send_flagged_frame(output longint start);
    new_frame(1'b0);
    start = next_edge();
    send_words(0, SLOT - 2);
    drive_idle(1);
  endtask

  // ring edges that may load the first copy to count the frame of a slot starting at the given
  // edge, once that copy is known
  task automatic flagged_copy_edges(longint start, output longint early, output longint late);
    wait_until_edge(start + LATENCY + 1);
    early = -1;
    late = -1;
    foreach (copies_due[k]) begin
      if (copies_due[k].send > start + LATENCY) begin
        copy_load_edges(copies_due[k].send, early, late);
        break;
      end
    end
    if (early < 0)
      miss($sformatf("no copy of the counters follows the frame of the slot starting at edge %0d", start));
  endtask

  task automatic send_flagged_and_wait(string what);
    longint start;
    longint early;
    longint late;
    send_flagged_frame(start);
    flagged_copy_edges(start, early, late);
    while (ring_edge <= late + 1)
      @(negedge ring_clk);
    if (!status_set())
      miss($sformatf("%s: the frame of the broken slot at edge %0d set no flag in the ring model", what, start));
  endtask

  // A flagged frame's copy meets a read of STATUS whose data byte is sampled offset edges after
  // the one that loads the copy. From offset -1 back the read returns 0 and the next read the
  // flag, and from offset 0 on the read returns the flag and clears it. At offset -1 the set and
  // the read's clear fall on one edge.
  task automatic status_meet(int offset);
    longint start;
    longint early;
    longint late;
    int first;
    int second;
    int value;
    ring_read(ADDRESS_STATUS, value);
    expect_status(0, $sformatf("before the read at offset %0d from a copy", offset));
    send_flagged_frame(start);
    flagged_copy_edges(start, early, late);
    status_read_at(early + offset, first);
    ring_read(ADDRESS_STATUS, second);
    $display("STATUS read at offset %0d from the copy's load edge returns %0d, the next read %0d%s", offset, first, second,
             (early == late) ? "" : " (load edge uncertain)");
    if (early == late && (first != (offset >= 0) || second != (offset < 0)))
      miss($sformatf("STATUS reads %0d then %0d around a copy at ring edge %0d, offset %0d", first, second, early,
                     offset));
  endtask

  // REVISION, writes to the read-only registers, and FLAGGED against the reads that clear it
  task automatic run_status_registers();
    int value;
    expect_register(ADDRESS_REVISION, revision, "REVISION");
    ring_write(ADDRESS_REVISION, 8'h00);
    ring_write(ADDRESS_REVISION, 8'hee);
    expect_register(ADDRESS_REVISION, revision, "REVISION after writes");
    ring_read(ADDRESS_STATUS, value);
    expect_status(0, "second read of STATUS");
    ring_write(ADDRESS_STATUS, 8'hff);
    expect_status(0, "after a write of ff to STATUS");
    send_flagged_and_wait("flag against a write");
    ring_write(ADDRESS_STATUS, 8'h00);
    expect_register(ADDRESS_CONTROL, reg_control, "after writes to STATUS");
    expect_status(1, "after a write of 00 to STATUS with FLAGGED set");
    expect_status(0, "read after the one that returned FLAGGED");

    // only a read of STATUS at this node clears the flag
    send_flagged_and_wait("flag against other reads");
    for (int address = 0; address < 16; address++) begin
      if (address != ADDRESS_STATUS)
        ring_read(address, value);
    end
    ring_packet(1'b0, 3, ADDRESS_STATUS, 0);
    ring_idle(2);
    expect_status(1, "after reads of every other address and a read of STATUS for another node");

    // two flagged frames before one read give one flag
    send_flagged_and_wait("first of two flagged frames");
    send_flagged_and_wait("second of two flagged frames");
    expect_status(1, "after two flagged frames");
    expect_status(0, "after two flagged frames, second read");

    for (int offset = -2; offset <= 2; offset++)
      status_meet(offset);
  endtask

  // The zero count that follows a core reset sets no flag, and a core reset leaves a flag set.
  task automatic status_core_reset();
    send_flagged_and_wait("flagged frame before a core reset");
    expect_status(1, "flagged frame before a core reset");
    expect_status(0, "second read before a core reset");
    wait_copies_clear(8);
    pulse_core_reset(4);
    fill_until(core_accept_edge, 1'b0);
    wait_until_edge(core_accept_edge + READY_DELAY + READY_COPY_DELAY + 1);
    wait_copies_clear(8);
    expect_status(0, "after the zero count of a core reset");

    send_flagged_and_wait("first flagged frame after a core reset");
    wait_copies_clear(8);
    pulse_core_reset(4);
    fill_until(core_accept_edge, 1'b0);
    wait_until_edge(core_accept_edge + READY_DELAY + READY_COPY_DELAY + 1);
    wait_copies_clear(8);
    expect_status(1, "flag set before a core reset");
    expect_status(0, "flag set before a core reset, second read");
  endtask

  task automatic run_fragments();
    // words before the first in_sof after reset
    repeat (3)
      drive_word(1'b0, random_data(), '0, EXPECT_NONE);
    send_radius_frame();
    send_radius_frame();

    // fragments of 1 to 3 words, each followed at once by a frame
    for (int words = 1; words <= 3; words++) begin
      send_fragment(words);
      send_radius_frame();
    end

    // two short fragments in a row
    send_fragment(2);
    send_fragment(1);
    send_radius_frame();

    // in_sof on consecutive words
    repeat (3)
      send_fragment(1);
    send_radius_frame();
    send_radius_frame();

    // idle gaps between frames
    drive_idle(1);
    send_radius_frame();
    drive_idle(7);
    send_radius_frame();
    drive_idle(random_range(20, 90));
    send_radius_frame();

    // input slips of 1 to 3 cycles
    for (int slip = 1; slip <= 3; slip++) begin
      drive_idle(slip);
      send_radius_frame();
    end

    // in_sof 50 and 100 cycles after a frame start
    send_fragment(50);
    send_fragment(50);
    send_radius_frame();

    // a one-cycle gap inside a frame
    new_frame(1'b0);
    add_random_errors(random_below(4));
    send_words(0, 59);
    drive_idle(1);
    send_words(60, 127);

    // a frame one word short
    new_frame(1'b0);
    send_words(0, 126);
    drive_idle(3);

    // recovery
    send_radius_frame();
    send_radius_frame();
    drive_idle(1);
    wait_drained();
    if (frames_broken < 10 || frames_checked_codeword < 5)
      miss($sformatf("only %0d broken slots and %0d checked frames", frames_broken, frames_checked_codeword));
  endtask

  // in_sof 0, 50 and third cycles after the first word after reset, then frames every 128 cycles
  // from the third, with the slot starts and well-formed slots that the specification derives
  localparam int EARLY_SLOTS = 7;

  task automatic early_rephase_case(int third, int starts [EARLY_SLOTS], bit whole [EARLY_SLOTS], string label);
    int first_slot;
    int decoded_before;
    int decoded;
    int flagged;
    int frames;
    int uncorrectable;
    longint origin;
    first_slot = slots.size();
    decoded_before = frames_checked_codeword;
    origin = next_edge();
    new_frame(1'b0);
    add_spread_errors(2);
    send_words(0, 49);
    new_frame(1'b0);
    add_spread_errors(2);
    send_words(0, third - 51);
    for (int n = 0; n < EARLY_SLOTS - 2; n++) begin
      new_frame(1'b0);
      add_spread_errors(random_range(1, 3));
      send_frame();
    end
    quiesce();

    // slots as the bench tracked them against the derivation
    decoded = 0;
    for (int k = 0; k < EARLY_SLOTS; k++) begin
      if (first_slot + k >= slots.size()) begin
        miss($sformatf("%s: slot %0d never started", label, k));
        continue;
      end
      if (slots[first_slot + k].start - origin != starts[k] || slot_well_formed(first_slot + k) != whole[k])
        miss($sformatf("%s: slot %0d starts at %0d, well-formed %0b, but the specification gives %0d, %0b",
                       label, k, slots[first_slot + k].start - origin, slot_well_formed(first_slot + k), starts[k],
                       whole[k]));
      if (whole[k])
        decoded++;
    end
    flagged = EARLY_SLOTS - decoded;
    if (frames_checked_codeword - decoded_before != decoded)
      miss($sformatf("%s: %0d frames compared with their codeword, %0d expected", label,
                     frames_checked_codeword - decoded_before, decoded));

    // every slot returned words, only the broken ones flagged
    check_counters(label);
    ring_read16(ADDRESS_FRAMES, frames);
    ring_read16(ADDRESS_UNCORRECTABLE, uncorrectable);
    $display("%s: slots at %0d %0d %0d %0d %0d %0d %0d, FRAMES %0d UNCORRECTABLE %0d", label, starts[0], starts[1],
             starts[2], starts[3], starts[4], starts[5], starts[6], frames, uncorrectable);
    if (frames != EARLY_SLOTS || uncorrectable != flagged)
      miss($sformatf("%s: FRAMES %0d and UNCORRECTABLE %0d, expected %0d and %0d", label, frames, uncorrectable,
                     EARLY_SLOTS, flagged));
  endtask

  task automatic restart_core();
    pulse_core_reset(random_range(2, 12));
    fill_until(core_accept_edge, 1'b1);
  endtask

  task automatic run_early_rephase();
    // the in_sof at 100 is refused because slot 0 began only 100 cycles before, so the frames from
    // 100 and 228 each fall across two slots and the in_sof at 356 re-phases
    early_rephase_case(100, '{0, 50, 178, 306, 356, 484, 612}, '{0, 0, 0, 0, 1, 1, 1}, "in_sof at 0, 50, 100");

    // either side of the 129-cycle limit, each from the first cycle after a core reset
    restart_core();
    early_rephase_case(128, '{0, 50, 178, 306, 384, 512, 640}, '{0, 0, 0, 0, 1, 1, 1}, "in_sof at 0, 50, 128");
    restart_core();
    early_rephase_case(129, '{0, 50, 129, 257, 385, 513, 641}, '{0, 0, 1, 1, 1, 1, 1}, "in_sof at 0, 50, 129");
  endtask

  // A frame in mid-traffic is cut by rst_n, then a frame and a ring read follow at once. The ring
  // carries packets throughout, and the core reset must leave them as they are.
  task automatic core_reset_case(int expected_passes, string label);
    bit stop;
    int counters_after_reset;
    longint start;
    int passes;
    int holds;
    stop = 1'b0;
    wait_edges(config_settle + 8);
    ring_traffic_on = 1'b1;
    fork
      ring_background();
    join_none
    fork
      begin
        for (int n = 0; n < 8 && !stop; n++) begin
          new_frame(1'b0);
          add_random_errors(random_range(1, 12));
          if (!two_per_component())
            exact_count = 1'b0;
          for (int w = 0; w < 128 && !stop; w++)
            drive_word(w == 0, frame_sent[w], frame_clean[w], frame_expectation());
        end
      end
      begin
        wait_edges(3 * SLOT + random_range(10, 110));
        pulse_core_reset(random_range(2, 12));
        stop = 1'b1;
        ring_traffic_on = 1'b0;
      end
    join

    // words driven before the first accepting edge must be ignored
    start = core_accept_edge;
    fill_until(start, 1'b1);
    fork
      begin
        new_frame(1'b0);
        send_frame();
        new_frame(1'b0);
        add_random_errors(2);
        send_frame();
        drive_idle(1);
      end
      begin
        int frames;
        int corrected;
        wait (ring_traffic_done);
        expect_register(ADDRESS_CONTROL, reg_control, {label, ", first packet after the core reset"});
        expect_register(ADDRESS_PASS_LIMIT, reg_pass_limit, label);
        wait_until_edge(start + 40);
        ring_read16(ADDRESS_FRAMES, frames);
        ring_read16(ADDRESS_CORRECTED, corrected);
        counters_after_reset = frames + corrected;
      end
      read_frame_results(start, passes, holds);
    join
    $display("core reset %s: LAST_PASSES %0d of the first frame", label, passes);
    if (counters_after_reset != 0)
      miss($sformatf("%s: FRAMES and CORRECTED read %0d soon after the core reset", label, counters_after_reset));
    expect_passes(passes, expected_passes, label);
    wait_outcome(start);
    if (outcome_flag[start] || !outcome_clean[start])
      miss($sformatf("%s: first frame after the reset: %s", label, outcome_text(start)));
  endtask

  task automatic run_core_reset();
    // early stop off, so that the passes show the limit
    ring_write(ADDRESS_CONTROL, 1);
    ring_write(ADDRESS_PASS_LIMIT, 2);
    core_reset_case(2, "after two writes");

    ring_write(ADDRESS_PASS_LIMIT, 3);
    core_reset_case(3, "after three writes");

    // decoding off, so LAST_PASSES has seen no decoded capture since the reset
    ring_write(ADDRESS_CONTROL, 0);
    core_reset_case(0, "after four writes, decoding off");
    if (frames_checked_undecoded == 0)
      miss("no undecoded frame was checked");

    ring_write(ADDRESS_CONTROL, 3);
    ring_write(ADDRESS_PASS_LIMIT, 0);
    wait_edges(config_settle + 8);
    repeat (3)
      send_radius_frame();
    status_core_reset();
  endtask

  // ring packets against the ring registers while frames keep flowing
  task automatic run_ring_reset();
    bit stop;
    stop = 1'b0;
    fork
      begin
        while (!stop)
          send_radius_frame();
        drive_idle(1);
      end
      begin
        int checked;
        int value;
        longint edges [$];

        // one write, then ring_rst_n in the middle of another write packet
        wait_edges(2 * SLOT);
        ring_write(ADDRESS_CONTROL, 2);
        checked = frames_checked_undecoded;
        wait_edges(3 * SLOT);
        if (frames_checked_undecoded == checked)
          miss("decoding off was never seen");
        ring_byte(8'h80);
        ring_byte(8'(ADDRESS_PASS_LIMIT));
        @(negedge ring_clk);
        ring_in_data = 8'h06;
        ring_reset_now();
        ring_idle(3);
        release_ring_reset();
        expect_register(ADDRESS_CONTROL, 3, "first ring cycle after a ring reset in mid-packet");
        expect_register(ADDRESS_PASS_LIMIT, 0, "after a ring reset in mid-packet");
        ring_read(ADDRESS_STATUS, value);
        ring_read(ADDRESS_FRAMES, value);
        $display("FRAMES low byte right after the ring reset: %0d", value);
        checked = frames_checked_codeword;
        wait_edges(3 * SLOT);
        if (frames_checked_codeword == checked)
          miss("decoding did not return after the ring reset");

        // two writes, then ring_rst_n alone
        ring_write(ADDRESS_CONTROL, 2);
        ring_write(ADDRESS_CONTROL, 2);
        checked = frames_checked_undecoded;
        wait_edges(3 * SLOT);
        if (frames_checked_undecoded == checked)
          miss("decoding off was never seen after two writes");

        // FLAGGED is cleared by the reset and set again by the first copy after it
        wait_copies_clear(18);
        if (!status_set())
          miss("FLAGGED is not set before the second ring reset");
        assert_ring_reset();
        ring_idle(2);
        release_ring_reset();
        expect_register(ADDRESS_CONTROL, 3, "first ring cycle after a ring reset");
        expect_status(0, "after a ring reset");
        while (copies.size() == 0)
          @(negedge ring_clk);
        wait_copies_clear(0);
        expect_status(1, "first copy after a ring reset");
        checked = frames_checked_codeword;
        wait_edges(3 * SLOT);
        if (frames_checked_codeword == checked)
          miss("decoding did not return after the second ring reset");

        // runs of 1, 2, 4 and 5 bytes are never executed
        ring_byte(8'h80);
        ring_idle(1);
        ring_byte(8'h80);
        ring_byte(8'(ADDRESS_CONTROL));
        ring_idle(1);
        ring_byte(8'h80);
        ring_byte(8'(ADDRESS_CONTROL));
        ring_byte(8'h00);
        ring_byte(8'h00);
        ring_idle(1);
        ring_byte(8'h00);
        ring_byte(8'(ADDRESS_PASS_LIMIT));
        ring_byte(8'h77);
        ring_byte(8'h66);
        ring_idle(1);
        ring_byte(8'h80);
        ring_byte(8'(ADDRESS_PASS_LIMIT));
        ring_byte(8'h05);
        ring_byte(8'h05);
        ring_byte(8'h05);
        ring_idle(1);
        expect_register(ADDRESS_CONTROL, 3, "after runs of 1, 2, 4 and 5 bytes");
        expect_register(ADDRESS_PASS_LIMIT, 0, "after runs of 1, 2, 4 and 5 bytes");

        // packets that pass through to the next node
        ring_packet(1'b1, 1, ADDRESS_CONTROL, 0);
        ring_packet(1'b0, 5, ADDRESS_CONTROL, 51);
        ring_packet(1'b1, 127, ADDRESS_PASS_LIMIT, 7);
        ring_idle(1);
        expect_register(ADDRESS_CONTROL, 3, "after packets for other nodes");
        expect_register(ADDRESS_PASS_LIMIT, 0, "after packets for other nodes");

        // back-to-back packets with one idle cycle
        ring_packet(1'b1, 0, ADDRESS_PASS_LIMIT, 5);
        ring_packet(1'b0, 0, ADDRESS_PASS_LIMIT, 0);
        edges.push_back(ring_last_data_edge);
        ring_packet(1'b1, 0, ADDRESS_PASS_LIMIT, 0);
        ring_packet(1'b0, 0, ADDRESS_PASS_LIMIT, 0);
        edges.push_back(ring_last_data_edge);
        ring_packet(1'b0, 0, ADDRESS_CONTROL, 0);
        edges.push_back(ring_last_data_edge);
        ring_packet(1'b0, 0, 60, 0);
        edges.push_back(ring_last_data_edge);
        ring_idle(3);
        if (ring_returned(edges[0]) != 5 || ring_returned(edges[1]) != 0 || ring_returned(edges[2]) != 3 ||
            ring_returned(edges[3]) != 0)
          miss($sformatf("back-to-back packets returned %0d %0d %0d %0d, expected 5 0 3 0",
                         ring_returned(edges[0]), ring_returned(edges[1]), ring_returned(edges[2]),
                         ring_returned(edges[3])));

        // a long run cut by ring_rst_n, its tail arriving after the reset ends
        fork
          begin
            ring_byte(8'h80);
            ring_byte(8'(ADDRESS_CONTROL));
            repeat (10)
              ring_byte(8'h00);
            ring_idle(1);
          end
          begin
            ring_idle(2);
            @(negedge ring_clk);
            ring_reset_now();
            @(negedge ring_clk);
            @(negedge ring_clk);
            ring_rst_n = 1'b1;
            ring_accept_edge = ring_edge + RING_RESET_ACCEPT;
            ring_release_scheduled = 1'b1;
          end
        join
        expect_register(ADDRESS_CONTROL, 3, "after a run cut by a ring reset");
        wait_edges(2 * SLOT);
        stop = 1'b1;
      end
    join
  endtask

  // The ring copy of UNCORRECTABLE changes only in its low byte while the count rises, so the
  // compare of its high byte shows only when a ring reset clears the copy at a count of 256.
  task automatic run_uncorrectable_count();
    longint start;
    int low;
    int high;

    // 258 slots take about 36,000 edges, past the watchdog that the other runs share
    watchdog_edges = 40000;

    // 256 broken slots back to back
    for (int n = 0; n < 256; n++)
      send_flagged_frame(start);
    quiesce();
    check_counters("after 256 flagged frames");
    expect_status(1, "after 256 flagged frames");
    expect_status(0, "after 256 flagged frames, second read");

    // ring reset with the count at 256
    wait_copies_clear(26);
    assert_ring_reset();
    ring_idle(2);
    release_ring_reset();
    expect_status(0, "after a ring reset at a count of 256");
    expect_register(ADDRESS_UNCORRECTABLE + 1, 0, "UNCORRECTABLE high byte after a ring reset");
    while (copies.size() == 0)
      @(negedge ring_clk);
    wait_copies_clear(0);
    expect_status(1, "first copy after a ring reset at a count of 256");
    ring_read(ADDRESS_UNCORRECTABLE, low);
    ring_read(ADDRESS_UNCORRECTABLE + 1, high);
    $display("first copy after a ring reset at a count of 256: UNCORRECTABLE low %0d high %0d", low, high);
    if (low != 0 || high != 1)
      miss($sformatf("UNCORRECTABLE reads low %0d high %0d after a ring reset at a count of 256, expected 0 and 1", low,
                     high));
    expect_status(0, "first copy after a ring reset at a count of 256, second read");

    // past 256
    send_flagged_and_wait("frame 257");
    send_flagged_and_wait("frame 258");
    expect_status(1, "after frames 257 and 258");
    check_counters("after 258 flagged frames");
  endtask

  task automatic run_config();
    int limits [5];
    int passes;
    int holds;
    int last_decoded_passes;
    longint start;
    limits = '{1, 2, 5, 7, 0};

    // pass limit with early stop off
    ring_write(ADDRESS_CONTROL, 1);
    foreach (limits[k]) begin
      ring_write(ADDRESS_PASS_LIMIT, limits[k]);
      new_frame(1'b1);
      probe_frame(start, passes, holds);
      expect_passes(passes, (limits[k] == 0 || limits[k] > FULL_PASSES) ? FULL_PASSES : limits[k],
                    $sformatf("pass limit %0d, early stop off", limits[k]));
      if (holds != 0)
        miss($sformatf("LAST_HOLDS %0d on a clean frame", holds));
    end

    // pass limit 1: three errors are corrected in the first pass
    ring_write(ADDRESS_PASS_LIMIT, 1);
    new_frame(1'b0);
    add_error(random_range(0, 63), 200);
    add_error(200, random_range(64, 127));
    add_error(random_range(128, 199), random_range(201, 255));
    probe_frame(start, passes, holds);
    expect_passes(passes, 1, "pass limit 1 with three errors");
    wait_outcome(start);
    if (outcome_flag[start] || !outcome_clean[start])
      miss($sformatf("pass limit 1, three errors: %s", outcome_text(start)));
    new_frame(1'b0);
    add_random_errors(12);
    probe_frame(start, passes, holds);
    expect_passes(passes, 1, "pass limit 1 with 12 errors");
    wait_outcome(start);
    $display("pass limit 1, 12 errors: %s", outcome_text(start));

    // early stop
    ring_write(ADDRESS_PASS_LIMIT, 0);
    ring_write(ADDRESS_CONTROL, 3);
    new_frame(1'b0);
    probe_frame(start, passes, holds);
    $display("early stop, clean frame: LAST_PASSES %0d", passes);
    expect_passes(passes, EARLY_CLEAN_PASSES, "early stop on a clean frame");
    new_frame(1'b0);
    add_random_errors(2);
    probe_frame(start, passes, holds);
    $display("early stop, two errors: LAST_PASSES %0d", passes);
    if (passes < 1 || passes >= FULL_PASSES)
      miss($sformatf("early stop with two errors: LAST_PASSES %0d", passes));

    // three errors under early stop: a triangle and a path, then three in one component
    for (int shape = 0; shape < 2; shape++) begin
      int a;
      int b;
      int c;
      int d;
      a = random_range(0, 63);
      b = random_range(64, 127);
      c = random_range(128, 191);
      d = random_range(192, 255);
      new_frame(1'b0);
      add_error(a, b);
      add_error(b, c);
      if (shape == 0)
        add_error(a, c);
      else
        add_error(c, d);
      probe_frame(start, passes, holds);
      wait_outcome(start);
      $display("early stop, three errors of shape %0d: %s, LAST_PASSES %0d", shape, outcome_text(start), passes);
    end

    // early stop changes no output bit: one frame with it and without it
    begin
      word_t keep_clean [128];
      word_t keep_sent [128];
      longint with_stop;
      new_frame(1'b0);
      add_error(16, 4);
      add_error(16, 23);
      add_error(16, 51);
      keep_clean = frame_clean;
      keep_sent = frame_sent;
      probe_frame(with_stop, passes, holds);
      wait_outcome(with_stop);
      $display("errors {16, 4}, {16, 23}, {16, 51} with early stop: %s, LAST_PASSES %0d", outcome_text(with_stop), passes);
      ring_write(ADDRESS_CONTROL, 1);
      frame_clean = keep_clean;
      frame_sent = keep_sent;
      probe_frame(start, passes, holds);
      wait_outcome(start);
      $display("errors {16, 4}, {16, 23}, {16, 51} without early stop: %s, LAST_PASSES %0d", outcome_text(start), passes);
      if (outcome_digest.exists(start) && outcome_digest.exists(with_stop) &&
          (outcome_digest[start] != outcome_digest[with_stop] || outcome_flag[start] != outcome_flag[with_stop]))
        miss("early stop changed the output of the frame with three errors in component 16");
      ring_write(ADDRESS_CONTROL, 3);
    end
    last_decoded_passes = passes;

    // decoding off
    ring_write(ADDRESS_CONTROL, 2);
    new_frame(1'b0);
    add_random_errors(5);
    probe_frame(start, passes, holds);
    expect_passes(passes, last_decoded_passes, "decoding off");
    wait_outcome(start);
    if (!outcome_flag[start])
      miss("decoding off: a frame with five errors left with a clear flag");
    new_frame(1'b0);
    probe_frame(start, passes, holds);
    wait_outcome(start);
    if (outcome_flag[start])
      miss("decoding off: a clean frame left flagged");
    if (frames_checked_undecoded < 2)
      miss("decoding off was not checked");

    // pass limit changed while a window runs and the next frame arrives
    ring_write(ADDRESS_CONTROL, 1);
    ring_write(ADDRESS_PASS_LIMIT, 2);
    wait_edges(config_settle + 8);
    fork
      begin
        for (int n = 0; n < 4; n++) begin
          new_frame(1'b0);
          train_starts.push_back(next_edge());
          send_frame();
        end
        drive_idle(1);
      end
      begin
        while (train_starts.size() < 2)
          @(negedge clk);
        wait_until_edge(train_starts[1] + 20);
        ring_write(ADDRESS_PASS_LIMIT, 4);
      end
      read_train_results(3);
    join
    $display("pass limit 2 changed to 4 in mid-frame: LAST_PASSES %0d %0d %0d", train_passes[0], train_passes[1],
             train_passes[2]);
    expect_passes(train_passes[0], 2, "window running when the limit changed");
    expect_passes(train_passes[1], 4, "frame arriving when the limit changed");
    expect_passes(train_passes[2], 4, "frame after the change");

    ring_write(ADDRESS_CONTROL, 3);
    ring_write(ADDRESS_PASS_LIMIT, 0);
    wait_edges(config_settle + 8);
    send_radius_frame();
    run_status_registers();
  endtask

  // The ring clock runs slow enough that the first window after a core reset is latched before the
  // resend lands. That window must use the reset values and the next one the ring's values.
  task automatic run_resend();
    bit stop;
    longint start;
    int codeword_before;
    int undecoded_before;
    stop = 1'b0;
    ring_write(ADDRESS_CONTROL, 0);
    wait_edges(config_settle + 8);
    ring_traffic_on = 1'b1;
    fork
      ring_background();
    join_none

    fork
      begin
        while (!stop) begin
          new_frame(1'b0);
          add_random_errors(random_below(4));
          for (int w = 0; w < 128 && !stop; w++)
            drive_word(w == 0, frame_sent[w], frame_clean[w], frame_expectation());
        end
      end
      begin
        wait_edges(2 * SLOT + random_range(10, 110));

        // the ring node sees core_ready low only if it stays low for a ring period
        pulse_core_reset(3 * ring_period_ps / clk_period_ps, 1'b1);
        stop = 1'b1;
        ring_traffic_on = 1'b0;
      end
    join
    start = core_accept_edge;
    fill_until(start, 1'b1);
    codeword_before = frames_checked_codeword;
    undecoded_before = frames_checked_undecoded;
    for (int n = 0; n < 3; n++) begin
      new_frame(1'b0);
      add_spread_errors(2);
      send_frame();
    end
    drive_idle(1);
    wait_drained();
    $display("resend after the core reset lands between edges %0d and %0d, first boundary at %0d", resend_from_edge,
             resend_until_edge, start + SLOT);
    if (resend_from_edge <= start + SLOT || resend_until_edge >= start + 2 * SLOT)
      miss($sformatf("ring period %0d ps does not put the resend between the first two boundaries", ring_period_ps));
    if (frames_checked_codeword - codeword_before != 1 || frames_checked_undecoded - undecoded_before != 2)
      miss($sformatf("after the core reset %0d frames were decoded and %0d returned undecoded, expected 1 and 2",
                     frames_checked_codeword - codeword_before, frames_checked_undecoded - undecoded_before));

    wait (ring_traffic_done);
    ring_write(ADDRESS_CONTROL, 3);
    wait_edges(config_settle + 8);
    send_radius_frame();
  endtask

  task automatic run_radius();
    int frames;
    int a;
    int b;
    int c;
    int d;
    int within_count;
    bit one_component [$];
    frames = 48;
    within_count = 0;
    fork
      begin
        for (int n = 0; n < frames; n++) begin
          new_frame(1'b0);
          a = random_below(256);
          do
            b = random_below(256);
          while (b == a);
          do
            c = random_below(256);
          while (c == a || c == b);
          do
            d = random_below(256);
          while (d == a || d == b || d == c);
          case (n % 4)
            0, 1: add_random_errors(random_range(0, 3));
            2: begin
              add_error(a, b);
              add_error(a, c);
              add_error(a, d);
            end
            default: begin
              add_error(a, b);
              add_error(b, c);
              if (n % 8 == 3)
                add_error(a, c);
              else
                add_error(c, d);
            end
          endcase
          one_component.push_back(!within_radius());
          if (within_radius())
            within_count++;
          train_starts.push_back(next_edge());
          send_frame();
        end
        drive_idle(1);
      end
      read_train_results(frames);
    join
    wait_drained();
    foreach (one_component[n]) begin
      if (one_component[n]) begin
        wait_outcome(train_starts[n]);
        $display("three errors in one component: %s, LAST_PASSES %0d", outcome_text(train_starts[n]), train_passes[n]);
      end
    end
    if (frames_checked_codeword != within_count)
      miss($sformatf("%0d of %0d frames within the radius compared with their codeword", frames_checked_codeword, within_count));
  endtask

  task automatic run_random();
    for (int n = 0; n < 40; n++) begin
      new_frame(random_below(8) == 0);
      add_random_errors(random_range(0, 60));
      if (random_below(4) == 0)
        drive_idle(random_range(1, 3));
      send_frame();
    end
  endtask

  initial begin
    misses = 0;
    edge_count = 0;
    ring_edge = 0;
    watchdog_edges = 24000;
    output_checks_from = CORE_RESET_LOSS + 1;
    slot_running = 1'b0;
    current_slot = -1;
    break_next = 1'b0;
    for (int b = 0; b < 3; b++)
      bank_start[b] = 0;
    core_accepting = 1'b0;
    core_release_scheduled = 1'b0;
    core_accept_edge = 0;
    ring_accepting = 1'b0;
    ring_release_scheduled = 1'b0;
    ring_accept_edge = 0;
    ring_reset_scheduled = 1'b0;
    ring_reset_edge = 0;
    ring_checks_from = RING_RESET_LOSS + 1;
    run_length = 0;
    run_header = 8'h00;
    run_address = 8'h00;
    run_data = 8'h00;
    for (int k = 0; k < 256; k++) begin
      ring_out_log_valid[k] = 1'b0;
      ring_out_log_data[k] = 8'h00;
    end
    ring_defaults();
    core_decode = 1'b1;
    config_pending = 1'b1;
    config_settle_scheduled = 1'b0;
    config_settle_edge = 0;
    config_settle = CONFIG_SETTLE;
    resend_scheduled = 1'b0;
    core_ready_low_edge = 0;
    out_frame_slot = -1;
    out_frame_words = 0;
    out_frame_flag = 1'b0;
    last_out_sof_edge = -1;
    interval_min = 1 << 30;
    interval_max = 0;
    interval_tracking = 1'b0;
    latency_max = 0;
    frames_returned = 0;
    frames_flagged = 0;
    flips_total = 0;
    exact_count = 1'b1;
    frames_decoded = 0;
    frames_broken = 0;
    frames_clean_seen = 0;
    frames_miscorrected = 0;
    frames_unchecked_config = 0;
    frames_checked_undecoded = 0;
    frames_checked_codeword = 0;
    frames_checked_subset = 0;
    frames_checked_model = 0;
    words_checked = 0;
    out_frame_matches = 1'b0;
    ring_count = 0;
    ring_count_known = 1'b1;
    status_from = 0;
    status_reads = 0;
    status_reads_either = 0;
    status_reads_set = 0;
    status_last_either = 1'b0;
    status_last_edge = -1;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    verbose = $test$plusargs("verbose");
    model_trace = $test$plusargs("model_trace");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("revision=%h", revision)) begin
      revision = -1;
      miss("no release number given (+revision=)");
    end
    random_state = {32'h9e3779b9, seed} | 64'h1;

    build_field();
    if (field_faults() != 0)
      miss("the field tables are not a permutation");
    if (build_layout() != 0)
      miss("the frame layout does not place every element exactly once");
    load_codewords();

    start_run();
    if (test_name == "workload")
      run_workload();
    else if (test_name == "single_error")
      run_single_error();
    else if (test_name == "heavy")
      run_heavy();
    else if (test_name == "fragments")
      run_fragments();
    else if (test_name == "early_rephase")
      run_early_rephase();
    else if (test_name == "core_reset")
      run_core_reset();
    else if (test_name == "ring_reset")
      run_ring_reset();
    else if (test_name == "config")
      run_config();
    else if (test_name == "radius")
      run_radius();
    else if (test_name == "resend")
      run_resend();
    else if (test_name == "random")
      run_random();
    else if (test_name == "uncorrectable_count")
      run_uncorrectable_count();
    else
      miss($sformatf("unknown test %s", test_name));

    quiesce();
    finish_out_frame();
    check_counters("at the end");
    begin
      int value;
      expect_register(ADDRESS_REVISION, revision, "at the end");
      ring_read(ADDRESS_STATUS, value);
      expect_status(0, "at the end, second read");
    end
    print_summary();
    $display("FIGURE cycles %0d", edge_count);
    if (misses == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d misses in run %s", misses, test_name);
    end
    $finish;
  end

endmodule
