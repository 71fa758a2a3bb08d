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
       crossbar planned at 18,000 cells.
     - A 32-entry history per bank, compared with the single winner of that
       bank.
     - crossbar cell count of the first synthesis, 12,205 cells at 2
       decoders (14,646 at 3)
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
       slot at least 257 cycles before (see also SR-9).
     - bench run test=fragments
   * - DR-5
     - serious
     - Five passes at 3 decoders need 110 read cycles, and the window left
       108 minus the decoder depth, so only four passes fitted.
     - Reads stop 13 cycles before the window ends, which covers the decoder
       depth and the fixed path to acceptance. The 115 read cycles give 3.6
       passes at the 2 decoders built, 5.2 at 3 and 7.2 at 4.
     - bench runs test=workload and test=heavy, which print the passes used
       (workload: 2 passes in every frame, no hold cycles)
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
       twelve decoders of the plan for about 15 cycles and cost the window a
       pass.
     - Only a lane whose credits run out holds. The specification states the
       conditions under which no decoder holds, among them every frame of at
       most two errors.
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
       the flag set. All banks are free after reset, and SR-9 keeps the early
       re-phases from shortening bank reuse below 257 cycles.
     - bench run test=fragments, with words before the first ``in_sof``
       after reset

Work on the RTL found three more cases. They keep the numbering, and their
figures come from the testbench runs of the RTL as built, at 2 decoders.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 33 19

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - SR-7
     - moderate
     - Three errors in one component c, at {c, x}, {c, y} and {c, z}. The
       component miscorrects, and a later read of c that sees only part of
       the fixes flips them back, so the frame can need more passes than
       expected. At 3 decoders the errors {16, 4}, {16, 23} and {16, 51}
       needed a fourth pass. At 4 decoders, where all lists have one length,
       a cycle-level estimate found about 0.08% of such patterns never
       corrected.
     - None in the logic. The specification states the guaranteed radius:
       any pattern of at most two errors, or of three not all in one
       component, is corrected in the first pass. Three errors in one
       component lie outside it. No estimate has been made at 2 decoders,
       whose lists also have one length.
     - bench run test=radius (12 frames with three errors in one component,
       all returned as sent after 2 or 3 passes) and test=config ({16, 4},
       {16, 23}, {16, 51} returned as sent, 3 passes with early stop)
   * - SR-8
     - serious
     - Many lanes on one bank. In the DR-3 heavy frame at 3 decoders, 9 of
       the 12 lanes targeted bank 0, so each queued correction waited about
       ``CREDITS`` x 9 = 36 cycles and reached the bank stale. Each stale
       winner used the bank's one decision of the cycle, and almost nothing
       was accepted. A simulation of the crossbar alone, outside the
       testbench, with 12 lanes on one bank at full rate for 20,000 cycles
       accepted 12 of 20,034 corrections.
     - A lane head whose age at its decision would be 30 or more leaves its
       lane at once, returns its credit and takes no decision cycle of its
       bank. Every correction has the same outcome as before, since a stale
       correction was always dropped, and only the place of the drop moved.
     - bench run test=heavy (60 random errors returned as sent in 2 passes,
       the 128-error frames flagged)
   * - SR-9
     - serious
     - ``in_sof`` 0, 50 and 100 cycles after the first word after reset.
       With the re-phase checked only on the new slot's bank and all banks
       free after reset, both ``in_sof`` re-phased, and the boundary 128
       cycles after the second took bank 0 in 228, while slot 0's words
       waited for their unload from 263. Slot 0 would have left with the
       words of the slot that started in 228.
     - A re-phase also needs the slot before the running one to have begun
       at least 129 cycles before, so the boundary that follows finds its
       bank free. Once three slots have started, this follows from the first
       condition.
     - bench run test=early_rephase, with ``in_sof`` 0, 50 and 100 cycles
       after the first word after reset, and with 128 and 129 in place of
       100, then frames every 128 cycles. The broken slots return as
       received, the frames after them return as sent, and FRAMES and
       UNCORRECTABLE match.

Release 1.4 shortens the period to 0.8696 ns with changes that keep every
cycle at the block's ports: the slot offset one station ahead of the word
with the fold's row mask registered in the slice (A), the input register
without the valid multiplexer (T1), reset copies by load group (T2), the
lane head kept in the first queue entry with its stale test prepared a cycle
ahead (X1), port budgets derived again for the new period, and a setup false
path from the scan inputs in functional mode. The changed specification was
reviewed against the requirements alone, in the same way, and these faults
were shown. The cases that were worked and found sound are listed after the
table. X1 was built and proven equal to release 1.3's lane, and then taken
out again, because it grew the crossbar to 52.6% of its fixed core at the
floorplan against the 50% target and raised its power (run r18). The rows on
X1 are kept with that outcome. A was built and proven as well, and taken out
for the same reason: its 364 registers a slice took the slice to 53.9% of its
fixed core against the 52% target, and the slice met the new period without
it (run r18).

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 33 19

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - SR-10
     - moderate
     - The lane text held the crossbar's counter at 0 in the cycle in which
       ``ing_swap`` is registered, while Window cycle and timestamps puts W
       at 0 in 134. Read as W, a head read at time 0 and still queued in 163
       (W = 29) is offered, decided at age 30 in 164 and uses bank 0's
       decision of that cycle. Read as W + 1 everywhere, an uncontended
       correction is aged 9 instead of 8, and a correction whose history
       match sits at k = 11 is dropped, which the drop rule accepts.
     - The X1 text named the register W + 1, the window cycle of the
       decisions that a cycle's picks lead to, and gave each test as an age
       at the decision. X1 was then taken out, and the lane keeps release
       1.3's W with its age taken at the decision, as Arbiters states.
     - the X1 trial's lane proof (commit 901a6a1), bench runs
       test=single_error and test=heavy
   * - SR-11
     - moderate
     - A flush in 257 with lane 3 full. If the entries are clocked only when
       written or moved, nothing clears them, an entry with time 114 is
       judged fresh at W = 0 of the next window ((0 - 114) mod 128 = 14) and
       can flip a bit of the new frame, while the slice restarts with four
       credits on a lane that holds four. A core reset alone with full lanes
       does the same.
     - In the X1 trial the valid bits were clocked in every cycle and cleared
       by ``ing_flush`` and reset, and only the entries' data was gated.
       Release 1.3's lane, which stays, does the same with its slot valid
       bits.
     - the X1 trial's lane proof, bench runs test=heavy and test=core_reset
   * - SR-12
     - moderate
     - Slice 1's ``egr_data`` into the top's return register. Of the 776.4 ps
       of run r17, 101 ps lie in the slice and about 601 ps behind the pin,
       against an output budget of 0.6 ns. Flat timing passes only because
       the slice side is fast, and a top laid out to the budget would miss
       by up to 75 ps.
     - ``egr_*`` takes an output delay of 0.7 ns, so the slice keeps 142 ps
       (103 ps used in r17) and the top 0.7 ns. A fourth egress station is
       not possible, because the word latency of 270 cycles has no cycle to
       spare.
     - port margins of the flat timing check (``make own-flat``) and the
       slice's sign-off run, both at 0.8696 ns
   * - SR-13
     - moderate
     - Two reset copies with the same input, as specified, were merged into
       one flop by a generic synthesis script, which would bring back the
       long reset tree that T2 removes.
     - None in the logic. The project's synthesis keeps every register by
       policy, as Tools states, and the synthesized top holds each copy as a
       register of its own with its own loads.
     - the synthesized netlist of the top in the release record, and ``make
       own-reset`` (every copy equals the distribution register)
   * - SR-14
     - minor
     - The restart test of a queued entry and its ``ing_swap`` select never
       decide an outcome, because the flush at 257 empties every lane before
       the swap at 261.
     - None needed, since X1 was taken out.
     - none
   * - SR-15
     - minor
     - With three entries queued and C in the input register, the lane text
       did not say that the input register holds. One that reloaded from
       the ``cor_`` register would lose C and a credit for the rest of the
       window.
     - X1 was taken out. Release 1.3's lane holds its input register while
       the queue is full, as the specification's lane text states.
     - bench run test=heavy
   * - SR-16
     - minor
     - Four figures still assumed 0.941 ns: 0.537 ns from ``in_*`` to
       ``in_reg``, about 0.8 ns of a cycle after clock to output, 3.8 ns for
       four core cycles and 120 ns for 128 of them. A limit built from
       0.537 ns would pass an input path of 0.50 ns that fails by 34 ps.
     - The figures are restated at 0.8696 ns (0.466 ns, 0.74 ns, 3.48 ns and
       111 ns). The conclusions drawn from them hold.
     - none needed beyond the sign-off timing of the top
   * - RR-1
     - moderate
     - With the crossings' held data out of reset, a core reset that
       follows a ring reset, with the counters' toggle at 1, cleared the
       toggle, and the ring node took the held copy of before the ring
       reset as a send. FLAGGED was set with no flagged frame, against
       "``rst_n`` neither sets nor clears FLAGGED".
     - The held data carries the toggle value of its send, and the
       receiver takes it only when the synchronized toggle changes to that
       value, in both crossings. A toggle cleared by a reset loads nothing.
     - ``make own-ring`` (a ring reset and a core reset after copies 3 and
       4), ``make own-crossing``
   * - RR-2
     - moderate
     - At a 30 ns ring clock, a core reset 44 to 72 ns long sent the zero
       copy while the ring node was still taking the copy before it, so a
       count could load part old and part zero. The copy margin of the
       specification left out the zero copy.
     - With ``ring_clk`` slower than 4.0 ns every core reset holds
       ``rst_n`` low for at least three ring periods, which the interface's
       ``ring_clk`` row requires. The zero copy then comes after any load
       of the copy before it.
     - none in simulation, which cannot show a torn load; the bound is
       stated in the specification's copy margin
   * - RR-3
     - minor
     - At power-up with both resets low together for five ring periods but
       ``clk`` stopped, the core cleared its toggle only once ``clk`` ran,
       after the ring node had left reset, which then took never-sent held
       data and set FLAGGED.
     - The power-up rule asks for both clocks running while both resets
       are low.
     - none needed beyond the rule in the interface and the integration
       notes

These cases were worked and found sound: A across an ``in_sof`` re-phase,
with a core reset alone in mid-frame and the first word after it (the
slot offset and the word reach the slice one cycle apart in every case, and
the slice is out of reset before either); T1 with an invalid word after a
valid one and in the first cycle after a core or a ring reset (the first
station holds valid 0 and data 0); T2 with a reset asserted and released in
any cycle (all copies equal, stage counts unchanged); X1 with a stale head,
with a pop and a credit return in one cycle, with a full queue and with all
eight lanes on one bank, which a cycle model compared with a read-pointer
lane over 400 runs of 3,000 cycles; the window counter's wrap at 128; every
figure of the port budgets; the SRAM paths at the new period; the power
targets; the core reset's resend; and the scan-input false path, since a
scan flop takes its data input while ``scan_en`` is 0 and no clock gate
reads a scan input.

The review of the crossings' held data and the ring node's executed reads
(RR-1 to RR-3) worked read runs of three to eight bytes at STATUS and at each
counter's low byte, with and without a following packet, at ring clocks of
4 and 30 ns, a set of FLAGGED at the edge that samples the idle cycle, a read
run cut by a ring reset, a ring reset at every phase of a configuration send,
a core reset at every phase of a counter copy at a 4 ns ring clock, power-up
from random states in every reset order, and the edge counts that the
documents give, and found them sound.
