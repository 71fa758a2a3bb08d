=============================
Stralsund-HPCD design review
=============================

Before design work the plan was reviewed against the requirements by working
concrete cases through it step by step and recomputing its budgets. Each
fault below was shown with a failing case. The fix is part of the
specification, and the covering run is a run of the top-level testbench
(``+test=NAME``) or a recorded flow run.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 33 19

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - serious
     - One error at bit {i, j}, with component j read 2 to 7 cycles after
       component i. Both corrections were applied, so the bit flipped twice,
       and the frame left with its error or with a flag that did not match
       its syndromes.
     - One serialization point per bit. Each bank's arbiter decides one
       correction per cycle, an accepted correction always applies its flip
       and both folds, decoders never write syndromes, and a correction is
       dropped when the history holds an accepted correction of the same bit
       whose folds its read missed.
     - bench run test=single_error
   * - DR-2
     - serious
     - Comparing each new correction with all corrections in flight took
       about 2,000 comparators of 16 bits, some 42,000 cells, against a
       crossbar of 18,000 cells.
     - A 32-entry history per bank, compared with the single winner of that
       bank.
     - crossbar cell count of the first synthesis run, in the run table
   * - DR-3
     - serious
     - Up to 18 corrections a cycle can target one bank. A registered hold
       let about five cycles of issue through, queues needed 85 to 120
       entries, and flips of a 128-error burst landed until about cycle 309,
       after the unload had read their words. Flag and output disagreed.
     - Credit-controlled lanes, one per decoder, with 4 credits and a
       4-cycle round trip. A correction is accepted only together with its
       fold slots, and the window ends with a fixed discard and flush, so
       all accepted folds land by 261 and all flips by 262.
     - bench run test=heavy
   * - DR-4
     - serious
     - Bank rotation keyed to ``in_sof``. With ``in_sof`` at cycles 0, 50 and
       100, or a 2-word fragment between full frames, a new frame wrote a
       bank one cycle before the old frame's words were read, and a
       well-formed frame left with other data and a clear flag.
     - Free-running 128-cycle slots. An ``in_sof`` off the boundary breaks
       the slot and re-phases only when the bank it takes began its previous
       slot at least 257 cycles before.
     - bench run test=fragments
   * - DR-5
     - serious
     - Five passes at 3 decoders need 110 read cycles, and the window left
       108 minus the decoder depth, so only four passes fitted.
     - Reads stop 13 cycles before the window ends, which covers the decoder
       depth and the fixed path to acceptance. The 115 read cycles give 5.2
       passes at 3 decoders,
       3.6 at 2 and 7.2 at 4.
     - bench runs test=workload and test=heavy, which print the passes used
   * - DR-6
     - moderate
     - Configuration crossed by a toggle. After two ring writes and then
       ``rst_n`` alone the core ran on reset values while the ring read back
       the written ones, and after one write ``ring_rst_n`` alone made the
       core load defaults in mid-frame. The outcome depended on the number
       of writes.
     - The ring registers are the master copy. The core asks for a resend
       when it leaves reset, the ring node sends after its own reset and
       after each write, and the core applies the configuration only at a
       slot start. The specification states which reset restores each
       register.
     - bench runs test=core_reset and test=ring_reset
   * - DR-7
     - moderate
     - Ring packets had no delimiter. ``ring_rst_n`` in the middle of a
       passing packet dropped its data byte, and the next node then parsed
       all later bytes one position off and wrote registers with header
       bytes.
     - A packet is three consecutive valid bytes followed by at least one
       idle cycle, and a run of any other length is not executed.
     - bench run test=ring_reset
   * - DR-8
     - moderate
     - A 128-error frame put about 37 flips into the busiest bank in the
       first pass. A global hold on any queue's high-water mark stopped all
       twelve decoders for about 15 cycles and cost the window a pass.
     - Only a lane whose credits run out holds. The specification states the
       conditions under which no decoder holds.
     - bench run test=heavy, which reports hold cycles and passes

The review also checked the frame layout (each of the 32,640 elements once, 128
pad bits, no diagonal bit), the primitive polynomial, the 270-cycle latency
sum, bank lifetimes in steady state, the SRAM's clock to output and setup
against the period, the outline arithmetic, the pin counts and M7 tracks over
the southern slices, and the IR split, and found them sound. The clock skew
between partitions and the 0.424 ns output budget could not be shown either
way, since they need clock tree figures. Flat timing of the placed design
covers them.

A second reading of the plan, with these fixes in, found six more cases.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 33 19

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - SR-1
     - serious
     - A frame that slips by one to three cycles. With bank writes at 4+k a
       re-phase needs 260 cycles since the bank's previous slot, but regular
       slots give 256 + d, so an ``in_sof`` at offset 1 to 3 was refused and
       all later frames fell across two slots and stayed undecoded.
     - Bank writes delayed to 7+k, so the re-phase limit is 257 and any
       nonzero offset re-phases after regular slots.
     - bench run test=fragments, with input slips of 1 to 3 cycles between
       frames
   * - SR-2
     - serious
     - Decoders stalled for credits near the end of the window kept
       corrections in their stages and lanes past the issue stop, so a
       frame's corrections could land after its capture or be issued into
       the next frame's window.
     - A fixed discard. The slices clear decoder stages and ``cor_``
       registers at edge 256, the crossbar clears lanes and winners at edge
       258, and credits restart at the next swap. Nothing unaccepted reaches
       the next frame and nothing lands after 262.
     - bench run test=heavy
   * - SR-3
     - serious
     - Early stop on all-zero syndromes alone. With three errors in one
       component a wrong correction can be in flight while all syndromes
       read zero, and it lands after the reads have stopped, so a frame
       that further passes would correct leaves with two errors.
     - Early stop only after all syndromes are zero and nothing is in
       flight (no nonzero read in a decoder, no correction in a lane or
       register, no fold or flip pending, all credits home) for 8
       consecutive cycles.
     - bench run test=config, the three-error early-stop case
   * - SR-4
     - moderate
     - A duplicate that waited longer than its history entry lasted was
       accepted and flipped a corrected bit back. Near the end of the window
       the frame then left with an error that had been corrected.
     - A correction of age 30 or more is dropped as stale. Its component is
       read again in the next pass.
     - bench run test=heavy
   * - SR-5
     - moderate
     - The reset synchronizer's output asserts asynchronously and drove the
       synchronously reset logic directly, so reset assertion reached the
       data inputs of functional flops untimed.
     - The synchronizer's output passes through ``hpcd_sync`` (two plain
       flops) before it drives any logic.
     - bench runs test=core_reset and test=ring_reset, and the sign-off
       crossing check
   * - SR-6
     - moderate
     - Words after reset and before the first ``in_sof`` belonged to no slot,
       so they were neither stored nor returned.
     - The first valid word after reset starts a slot, and a slot that starts
       without ``in_sof`` is broken and returns its words as received with
       the flag set. Banks 1 and 2 count as if regular slots had come
       before, so that early re-phases cannot shorten bank reuse below 257
       cycles.
     - bench run test=fragments, with words before the first ``in_sof``
       after reset
