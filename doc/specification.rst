============================
Stralsund-HPCD specification
============================

Stralsund-HPCD is the half-product-code decoder of one lane of an eight-lane
short-reach optical link. It takes one 256-bit word per cycle from the
line-side DSP, 128 words to a frame, decodes each frame iteratively in a window
of fixed length, and returns each word to the host-side framer 270 cycles
after it arrived, together with a flag for frames that are still
uncorrectable. One frame enters and one leaves every 128 cycles. The block is
built in ASAP7 for a core clock ``clk`` of 1.15 GHz (period 0.8696 ns) as a
top level with five hardened partitions: four identical slices
(``hpcd_slice``) and a fold crossbar (``hpcd_xbar``). Iteration limits and
error counters are reached through a register ring on its own clock
``ring_clk`` (250 MHz).

The ports and the ring registers are specified in the interface document.
The partition outlines in the floorplan section come from the floorplan step
of the partition flows. The top outline and the figures marked as estimates
have not been measured yet.


Code
====

Arithmetic is in GF(2^9) with the primitive polynomial x^9 + x^4 + 1. The
element alpha is a root of it, and bit b of a field element is the coefficient
of alpha^b.

The code is a symmetric 256 x 256 array with a zero diagonal, so only the
upper triangle of 32,640 bits is sent. Component c (0 to 255) is row c joined
to column c. Bit k of component c is the array element {c, k}, and bit c, on
the diagonal, is zero and is not sent. Each component is a binary BCH code of
designed distance 5 shortened to positions 0 to 255, so it corrects two errors.

The syndrome of a component is 18 bits wide.

======  =====  ==================================================
bits    field  value
======  =====  ==================================================
8:0     S1     XOR of alpha^k over the set bits k of the component
17:9    S3     XOR of alpha^(3k) over the same bits
======  =====  ==================================================

H(x) = {alpha^(3x), alpha^x} is the syndrome of a single bit at position x.
An element {a, b} therefore adds H(b) to S_a and H(a) to S_b, and each
syndrome update in the design is an XOR of one such term.


Frame layout
============

A frame is 128 words. Word w (0 to 127) carries the rows of components w and
255 - w. Bit p of the data bus is position p. Position p of word w holds the
element {r, p}, which is bit p of the row component r and bit r of the column
component p. With v = min(p, 255 - p) the row component is chosen as follows.

====================  =========================================
position p            row component r
====================  =========================================
p = w                 255 - w
p = 255 - w           none, the position is a pad bit
v > w                 w if p < 128, else 255 - w
v < w                 255 - w if p < 128, else w
====================  =========================================

Each element of the triangle appears once, and the 128 positions p = 255 - w
are pad bits. A pad bit is stored and returned unchanged and belongs to no
component.

The inverse takes an element {a, b} to its word and position, with
f(x) = min(x, 255 - x).

.. list-table::
   :header-rows: 1
   :widths: 44 32 24

   * - case
     - position p
     - word w
   * - f(a) = f(b), that is b = 255 - a
     - f(a)
     - f(a)
   * - a and b in the same half (both below 128 or both above 127)
     - the one with the larger f
     - min(f(a), f(b))
   * - a and b in different halves
     - the one with the smaller f
     - max(f(a), f(b))

The element is stored in bank p / 64 at SRAM address w, data bit p mod 64.
Banks 0 and 1 hold 8,192 elements each, and banks 2 and 3 hold 8,128
elements and 64 pad bits each. The rows of words 0 to 63 belong to slices 0
and 3, and those of words 64 to 127 to slices 1 and 2.


Units and partitions
====================

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - unit
     - level
     - function
   * - ingress
     - top
     - Registers ``in_*``, tracks the frame slots and broadcasts each word,
       its slot offset and the frame events to the four slices and the
       crossbar.
   * - slice
     - ``hpcd_slice``
     - Owns components and positions 64s to 64s+63. Stores its 64 positions
       of each word in the loading bank and folds each set bit into the
       column syndrome S_p and, where it owns the row, into S_r. Holds the
       loading and decoding syndrome sets (64 x 18 bits each), the decoders
       and their schedule, the correction lanes, the flip unit and the unload
       path.
   * - fold crossbar
     - ``hpcd_xbar``
     - Takes the corrections of the eight lanes, finds the bank of each
       correction's bit, decides at most one correction per bank per cycle,
       drops duplicates and stale corrections, and sends each accepted
       correction as a flip to its bank and as folds into both of its
       components.
   * - frame scheduler
     - top
     - Runs the 128-cycle frame slots, rotates the banks and issues each
       frame event at its fixed offset from the slot start.
   * - egress
     - top
     - Collects the four 64-bit returns and drives ``out_*`` with the slot's
       flag.
   * - ring node
     - top, ``ring_clk``
     - Register ring node, configuration and counter copies, and the
       crossings to ``clk``.

``hpcd_pkg`` sets the sizes: ``DECODERS`` = 2 decoders per slice,
``FOLD_PORTS`` = 2 fold ports per slice, ``CREDITS`` = 4 credits per lane and
``HISTORY`` = 32 history entries per bank. No instance overrides them.

The decoder count moves the size most. It was taken from the range 2 to 4 as
the count whose synthesized size comes nearest to the planned 24,000 cells a
slice and 126,000 cells in all. The first synthesis of each level at each count
(slow corner, registers kept) gave these cell counts. The top without its
partitions has 9,717 cells at every count.

========  ===========  ==============  ===========  ======================
decoders  slice        crossbar        block        passes in the window
========  ===========  ==============  ===========  ======================
2         27,955       12,205          133,742      3.6
3         31,954       14,646          152,179      5.2
4         34,825       17,459          166,476      7.2
========  ===========  ==============  ===========  ======================

At 2 decoders the slice is 16% and the block 6% above the planned size, and
the window holds 3.6 passes (see Decoders).

The planned sizes are the estimates of the requirements, corrected to the
counts that synthesis gives at 2 decoders with the frozen RTL (run r09).

==========  ===============  ==============  ======================
level       estimate         planned size    size check reference
==========  ===============  ==============  ======================
slice       24,000           28,150          48,000
crossbar    18,000           12,425          36,000
top         12,000           9,554           24,000
block       126,000          134,579
==========  ===============  ==============  ======================

The reference of the sign-off size check (synthesized cells at most 1.5 times
it) is twice each level's estimate. It is a ceiling, because synthesis
settings alone move a count by half, and it does not state the planned size.


Cycle conventions
=================

Cycle n is the clock period that begins with rising edge n. A register holds X
in cycle n when it captured X at edge n. The cycles of a frame are counted
from T0, the cycle in which the top's input register ``in_reg`` holds the word
at slot offset 0, so the word at offset k is there in cycle k. An event at a
partition is given as the cycle in which it is in that partition's input
register. Window cycle W is the cycle number minus 134.


Frame timeline
==============

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - cycle
     - where
     - event
   * - k
     - top
     - ``in_reg`` holds word k (sampled from ``in_*`` at edge k)
   * - k+1 to k+3
     - top
     - ingress station registers
   * - 4+k
     - slice
     - ``ing_valid``, ``ing_data``, ``ing_addr`` = k, ``ing_bank``, and
       ``ing_restart`` with k = 0
   * - 5+k
     - slice
     - fold stage register (column terms and row partial sums of word k)
   * - 6+k
     - slice
     - loading set includes word k, or holds the fold of word 0 alone after
       ``ing_restart``
   * - 7+k
     - slice
     - SRAM write of word k presented to the loading bank
   * - 133
     - slice, crossbar
     - ``ing_swap`` with ``ing_decode``, ``ing_pass_limit`` and
       ``ing_swap_bank``
   * - 134
     - slice, crossbar
     - decoding set holds the frame, window cycle 0 in both
   * - 134 to 248
     - slice
     - decoder reads (115 cycles) when ``ing_decode`` was set
   * - 248
     - slice
     - ``ing_stop``, last read cycle
   * - 255
     - slice
     - ``ing_discard``, decoder stages and ``cor_`` registers cleared at
       edge 256
   * - 257
     - crossbar
     - ``ing_flush``, lanes, lane input registers and winner registers
       cleared at edge 258
   * - 258
     - crossbar
     - last accept register
   * - 261
     - slice
     - last fold visible, ``ing_capture``
   * - 262
     - slice
     - decoding set takes the next frame, last flip stored at edge 262
   * - 263
     - slice
     - ``stat_nonzero``, ``stat_passes`` and ``stat_holds`` updated
   * - 263+k
     - slice
     - ``ing_read`` with ``ing_read_addr`` = k when word k is valid, SRAM
       read presented
   * - 264+k
     - slice
     - SRAM read data
   * - 265+k
     - slice
     - ``egr_data`` register
   * - 266+k to 268+k
     - top
     - egress station registers
   * - 269+k
     - top
     - out register, sampled by the framer at edge 270+k

The input register takes ``in_data`` in every cycle, whether ``in_valid``
is set or not, and the first station clears the data of a word whose
registered valid bit is low, so that ``in_valid`` drives no 256-bit
multiplexer. Every station from the first on holds the same values as if
the input register had cleared the data itself.

Ingress takes 4 cycles to each slice and to the crossbar. The slice registers
the fold terms of word k in 5+k, so its loading set includes word k in 6+k and
is complete in 133 = 6 + 127. The SRAM write of word k is delayed to 7+k, three
cycles behind the word's arrival, to make re-phasing possible (see Frame slots
and banks). With ``ing_swap`` in 133 the decoding set takes the complete frame
at edge 134. At the same edge the loading set takes the fold of the next
slot's word 0 alone, whose ``ing_restart`` was in the slice in 132.

The window covers cycles 134 to 261, which are window cycles 0 to 127. The
flag is taken in 261, so all folds of the frame must be visible by then. A
read in cycle t puts its second correction into the ``cor_`` register in t+7.
Uncontended it is decided in t+9 and its folds are visible in t+13. The last
read is therefore in 261 - 13 = 248, and the window has 115 read cycles.

Everything that can no longer land by 261 is cleared at fixed cycles, whatever
the load. ``ing_discard`` in 255 clears the decoder stages and the ``cor_``
registers at edge 256. The ``cor_`` register of cycle 255, which can hold the
second correction of read 248, is still taken by the crossbar. ``ing_flush``
in 257 stops the picks of that cycle and clears the lanes and winner registers
at edge 258, so the last decision is made in 257, its accept register holds it
in 258, its folds are visible in 261 and its flip is stored at edge 262. A
cleared correction was never accepted, so clearing it leaves the syndromes
consistent with the bank, and the frame leaves with the errors that the
window had no time for.

The capture in 261 takes the flag as the OR of all decoding syndromes. The next
swap is in 261 = 128 + 133, so the decoding set takes the next frame at edge
262. The unload presents the read of word k in 263+k, one cycle after the last
flip is stored, and only for valid words. Read data (clock to output 218 ps) is
there in 264+k, the slice's ``egr_data`` register holds it in 265+k, three top
stations follow, and the out register holds it in 269+k. The framer samples
word k at edge 270+k, so each word leaves 270 cycles after the edge that
sampled it, which is the specification's limit with no cycle to spare. Egress
takes 4 cycles from each slice's ``egr_data`` register to the out register.


Decoders
========

A decoder reads one syndrome from the decoding set in cycle t, passes it
through five pipeline stages (t+1 to t+5) and puts its first correction into
its ``cor_`` register in t+6, so the depth from read to issue is 6. When the
result has two corrections, the second goes out in t+7, and stage 5 holds for
one cycle, so the decoder skips its read in cycle t+5. The first of two is
the error at log(S1 (z + 1)) and the second the one at log(S1 z), where z is
the half-trace root of z^2 + z = c. A decoder whose lane
has no credit for a waiting correction holds all its stages and skips its read
in that cycle. A correction (i, j, time) carries the global component index
i, the position j of the error bit in component i and the window cycle of the
read.

Given S1 and S3 of component i, the component decoder gives one of these
outcomes.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - syndrome
     - outcome
   * - S1 = 0, S3 = 0
     - nothing to correct
   * - S1 != 0, S3 = S1^3
     - one error at j = log(S1)
   * - S1 != 0, S3 != S1^3
     - with c = (S3 + S1^3) / S1^3, a failure if Tr(c) = 1. Otherwise
       z^2 + z = c is solved, X1 = S1 z and X2 = X1 + S1, and the errors
       are at log(X1) and log(X2).
   * - S1 = 0, S3 != 0
     - failure
   * - any position >= 256 or equal to i
     - failure

A failure sends no correction.

Decoder d of a slice visits the local components d, d + 2, d + 4 and so on
up to 62 + d, 32 components, one read per cycle while it is not held. It starts
its list again when it reaches the end, which begins a new pass. No component
is in two decoders. A decoder stops reading after its read in the cycle of
``ing_stop``, from the cycle after ``ing_quiet``, or when it has completed as
many passes as a nonzero pass limit. ``stat_passes`` counts the passes that
decoder 0 started, including one that the window cut short. The 115 read
cycles give the following passes when no decoder holds. The rows for 3 and 4
decoders are for comparison.

=========  ================  ===================  ==================
decoders   list lengths      passes of decoder 0  ``stat_passes``
=========  ================  ===================  ==================
2          32, 32            115 / 32 = 3.59      4
3          22, 21, 21        115 / 22 = 5.23      6
4          16 each           115 / 16 = 7.19      8
=========  ================  ===================  ==================

At 2 decoders the fourth pass reads 19 components of each list before the
stop, and a pass limit of 4 or more has no effect. Each two-correction result
and each cycle held for credit costs its decoder one read, so a busy window
holds fewer passes.

Correction performance at DECODERS = 2
--------------------------------------

The window model (``model/window.py``) follows the RTL cycle by cycle, from
the component schedule and the decoder pipelines through the lanes, credits,
arbiters, history and fold slots to the early stop. For the figures below
each frame is a random codeword with errors at distinct elements, drawn
uniformly from the 32,640 bits of the triangle. Every frame is decoded from
the crossbar's reset state in the reset configuration (early stop enabled, no
pass limit), with the fold slots serving bank 0 first in window cycle 0. A
frame is corrected when its output equals the codeword sent, and flagged when
some syndrome is nonzero at the capture. It is wrong and unflagged when its
output differs from the codeword while every syndrome is zero, which is a
miscorrection. The passes are the ``stat_passes`` of slice 0.

======  ======  ===========  =========  ==================  ===========
errors  frames  corrected %  flagged %  wrong, unflagged %  mean passes
======  ======  ===========  =========  ==================  ===========
8       1000    100.0        0.0        0.0                 2.00
16      1000    100.0        0.0        0.0                 2.00
32      1000    100.0        0.0        0.0                 2.05
48      1000    100.0        0.0        0.0                 2.18
64      1000    99.9         0.1        0.0                 2.55
======  ======  ===========  =========  ==================  ===========

The table is printed by ``python3 -m model.performance --seed 2161``, which
took about 100 s with 4 processes. Frame n with e errors draws its codeword
and its errors from Python's ``random.Random`` seeded with
2161 x 10^7 + e x 10^4 + n.

No frame was miscorrected. The one flagged frame, frame 216 with 64 errors,
leaves with one wrong bit after four passes. It is corrected when the fold
slots serve any other bank first in window cycle 0, so the flagged share
depends on the phase of that rotation, which is set by the time since the
crossbar's reset. At these error counts a frame whose errors are all
corrected in the first pass still counts 2 passes, because the early stop
reaches the slices about 15 cycles after the last fold has landed and decoder
0 begins its second pass in window cycle 32.

The correction bench (``make own-correction``) drives the frames of
``tests/cases/correction.hex`` through ``hpcd_top``, each after a core reset,
and compares the output words, the flag and slice 0's ``stat_passes`` with
the model. The file holds the first 10 frames of every error count and the
flagged frame, 51 frames in all, and the bench agrees on each of them. A case
file written with ``--case-frames 1000`` holds all 5,000 frames, and the
bench agreed on every one, so each figure of the table has been confirmed on
the RTL.


Correction protocol
===================

Lanes and credits
-----------------

Each decoder has one lane into the crossbar, so the crossbar has eight lanes,
numbered 2s + d for decoder d of slice s. A lane is a FIFO of ``CREDITS`` = 4
entries, the lane input register and three queue entries. While the queue
entries are full, the input register keeps its correction for one more
cycle, even if the head leaves in that cycle, because the credits allow no
arrival then. A slice starts each
window with four credits per lane, spends one for each correction it puts into
a ``cor_`` register and gets one back for each ``cor_credit`` pulse. The
crossbar returns the credit when the correction leaves the lane head, picked by
its bank or discarded as stale. A credit pulse can be spent in the cycle in
which the slice's input register holds it. A correction in the ``cor_``
register in cycle I is in the lane input register in I+1 and can be picked in
that cycle. The credit pulse is then in the crossbar's output register in I+2
and in the slice's input register in I+3, and the credit is spent again on a
correction in the ``cor_`` register in I+4. The round trip is 4 cycles, so four
credits carry one correction per cycle.

Crossbar pipeline
-----------------

For the first correction of a read in cycle t the stages are as follows. The
second correction of the same read runs one cycle later.

==========  ===========  ================================================
cycle       where        stage
==========  ===========  ================================================
t+6         slice        ``cor_`` output register
t+7         crossbar     lane input register, head can be picked
t+8         crossbar     winner register of the bank, decision made
t+9         crossbar     accept register
t+10        crossbar     ``fold_`` and ``flip_`` output registers
t+11        slice        fold and flip input registers, bank read presented
t+12        slice        fold visible in the decoding set, bank write
                         presented (stored at edge t+13)
==========  ===========  ================================================

A correction issued in cycle I is therefore in both syndromes in I+6 and in
its bank at edge I+7, within the 8 cycles that the component schedule
assumes.

Arbiters
--------

The bank of a correction (i, j) is the bank of element {i, j}. Each of the
four banks has a round-robin arbiter over the lane heads that target it, in
lane order. After a pick the lane that follows the picked one has the highest
priority and the picked lane the lowest, and after reset lane 0 has the
highest. Picking pops the lane head into the bank's winner register and
returns the lane's credit. The winner register holds its correction until the
correction is accepted or dropped, and a bank picks again in the cycle in which
its winner is decided, so each bank decides at most one correction per cycle
and can decide one in each cycle.

A lane head whose age at its decision would be 30 or more (see History and
drop rule) is not offered to its bank. It leaves the lane in that cycle and
returns its credit as a pick does, and it takes no decision cycle of its bank.
The bank would drop it as stale, so its outcome is the same, and only the
place where it is dropped differs. When many lanes wait for one bank, each
queued entry waits about ``CREDITS`` times the number of contending lanes
before it reaches the bank. If stale heads were picked, each of them would use
the bank's one decision of a cycle, and almost no correction would be
accepted (finding SR-8 of the design review).

History and drop rule
---------------------

Each bank keeps a history of ``HISTORY`` = 32 entries that shifts each cycle.
Entry k holds the decision made k+1 cycles ago. It is valid when that
decision was an acceptance and then holds the 13-bit bit id {word, data bit}
of the accepted element. The history needs no clearing between windows (see
Window cycle and timestamps).

A winner (x, y, time) decided in cycle n, at window cycle W, has the age
(W - time) mod 128. It is dropped when

- its age is 30 or more, or
- an entry k with k <= age + 2 holds the same bit id.

Otherwise it asks for fold slots. A dropped correction changes nothing.

The rule follows from the fixed fold latency. Entry k was accepted in cycle
n - k - 1, so its folds became visible in n + 3 - k. The winner's read was in
n - age, and it missed those folds when n + 3 - k > n - age, that is when
k <= age + 2. Such a winner would flip the bit back, so it is dropped. An
earlier acceptance whose folds the read did see is not a duplicate, and a
later decode that saw the first flip can flip the bit again. The history
reaches k = 31, so it covers all acceptances that a read can have missed
only while age + 2 <= 31. A winner of age 30 or more may have missed an
acceptance that has already left the history, so it is dropped as stale. This
also catches all late duplicates. Its original left the history after 32
cycles and its own read came before the original's folds, so its age is at
least 30. No duplicate is accepted, and each accepted correction of a bit
was computed from a read that saw the folds of all earlier accepted
corrections of the same bit.

Uncontended, the first correction of a read is decided at age 8 and the second
at age 9. The 32 entries leave 21 cycles of contention before a correction
goes stale. A stale correction only costs a pass, because its component is
read again. The stale rule applies at the lane head (see Arbiters) and again
to a winner that has waited for fold slots.

Window cycle and timestamps
---------------------------

The slices and the crossbar each count window cycles in a 7-bit counter that
restarts from ``ing_swap``. The counter is 0 in cycle 134 and counts each
cycle, wrapping at 128. ``ing_swap`` reaches the four slices and the crossbar
in the same cycle through ingress paths of equal depth, so in any cycle all
five counters hold the same value, and the read time that a slice writes into
a correction is directly comparable with the crossbar's count. A lane head or
a winner leaves once its age reaches 30, so no correction is judged at an age
above 31. The 7-bit difference is then unambiguous, where a 5-bit stamp would
make a correction that waited 32 cycles look fresh. The history is cleared
only by reset.

At window cycle W of a new window, an entry from the previous window is at
least W + 4 deep (the last decision was in 257 and window cycle 0 is in 262),
while a correction of the new window compares entries up to age + 2 <= W + 2.
Old entries therefore cannot match.

Fold slots
----------

Each slice has ``FOLD_PORTS`` = 2 fold inputs. A winner that is not dropped
needs one slot at the owner of component x (fold H(y) into x) and one at the
owner of y (fold H(x) into y), or two at one slice when it owns both. Slots are
granted greedily in bank order, starting with bank 0 in the first cycle after
the crossbar's reset and with the next bank in each cycle after, whatever the
window. A bank whose winner cannot get both slots does not block the banks
after it. A winner with its slots is
accepted. A winner without them stays in the winner register, the bank picks
no new head, and the winner is judged again in the next cycle with its new
age.

A slice's fold ports are filled in bank order. The folds of bank 0's
acceptance come first, the fold into x before the fold into y, then those of
bank 1 and so on, and the first fold takes port 0.

The slots are allocated at acceptance instead of queueing folds in the slices.
Each accepted correction then has fixed latencies, with its folds visible in n
+ 4 and its flip stored at edge n + 5 for a decision in cycle n. The history's
timing is exact because of this, and no correction is ever lost for lack of a
fold port, because a winner without slots waits where it is until it gets
them or goes stale.

Acceptance
----------

An accepted correction always completes through a fixed pipeline without
queues: one flip to the bank of its bit, H(y) folded into S_x and H(x) folded
into S_y. Syndrome updates are XORs, so in any interleaving S_c equals
the syndrome of the bits stored for component c once the folds in flight have
landed. ``stat_accepted`` gives the number of corrections accepted in a
decision cycle n in cycle n+1, together with their accept registers.


Flip unit
=========

The flip unit of a slice takes one flip per cycle into the decoding bank as a
masked read-modify-write. The flip input register presents the bank read in
t+11, and in t+12 the unit presents a write of that word with the one data bit
inverted and only that bit in the write mask. A flip to the word whose write
is presented in the same cycle is merged into that write without a read of
its own, so the write inverts both bits and has both in its mask, and the
merged flip is stored at edge t+12. Two flips of one bit merged this way
cancel. A word is thus never read and written in one
cycle. A flip that arrives two or more cycles after another to the same word
reads the word after the first write is stored.

The banks have disjoint roles. The loading bank uses only its write port, the
decoding bank both ports for flips and the unloading bank only its read port,
so unload reads and flips do not meet.


Correction radius
=================

Any pattern of at most two errors, and any pattern of three errors that do not
all lie in one component, is corrected in the first pass. This is the
guaranteed radius.

A component with at most two errors decodes exactly. As long as no
component has more than two errors, each accepted correction therefore removes
a real error. The decode finds errors that are present in the bits its read
saw, and a correction whose bit has been corrected since the read is dropped
by the history. The error set only shrinks, and no component ever gets a
third error.

Within the radius each component is read once in the first pass and finds
all of its errors. There
are at most six corrections, so none waits more than a few cycles at an
arbiter or for fold slots and none goes stale, and the last fold lands a few
cycles after the last read of the pass. Larger patterns in which no component
has more than two errors are not miscorrected either. They can only leave
with errors that the window had no time for, and they are flagged.

Three errors in one component c, at {c, x}, {c, y} and {c, z}, are not covered
by this argument. Components x, y and z then hold one error each and decode
exactly, but c holds three and can miscorrect. A miscorrection of three errors
always names two positions j1 and j2 outside {x, y, z}, because three errors
and the found positions must make up a word of weight at least 5. The two wrong
bits {c, j1} and {c, j2} sit in components with one error each, which find them
again in a later pass. Once the miscorrection has landed, the five wrong bits
of c form a codeword and S_c is zero. On a later read of c that sees one or two
of the five fixed while the fixes of the others are still in flight, c decodes
the visible fixes as if they were errors and flips them back. The exchange ends
at the first read of c that sees at most two of the wrong bits, which depends
on the phase of c's reads against those of its partners. Such a case can need
more than one pass. At 3 decoders the errors {16, 4}, {16, 23} and {16, 51} in
an otherwise clean frame needed a fourth pass. At 2 and 4 decoders all lists
have one length, so the phases repeat from pass to pass except where a
two-correction result or a hold shifts them, and the exchange can last the
whole window. A cycle-level estimate at 4 decoders found about 0.08% of such
patterns never corrected. No such estimate has been made at 2 decoders.
Three errors in one component are therefore outside the guaranteed radius
(finding SR-7 of the design review).


Decoder holds
=============

A lane holds only when its decoder has a correction to send and all four
credits are out. A credit is out from the cycle its correction enters the
``cor_`` register until three cycles after it leaves its lane head. A decoder
puts at most one correction per cycle into its lane, so if each correction is
picked in the cycle it reaches the crossbar, each credit is back in time for
the correction four cycles later and the lane does not hold. A correction is
picked on arrival unless another lane head targets the same bank in that cycle,
or the bank's winner is still waiting for fold slots. No decoder therefore
holds in a window in which no two corrections reach one bank in the same cycle
and no cycle's decisions need more than two folds into one slice.

In terms of errors, a frame with at most two errors holds no decoder. Its
window issues at most four corrections, each error once by each of its two
components, because each fold lands well before its component is read again
32 cycles later. No lane then needs more than its four credits in the whole
window.


Frame slots and banks
=====================

Frame slots are 128-cycle periods that run free. No slot runs until the
first valid word after reset, which starts slot 0. From then on the slots
follow each other without gaps, whether they carry words or not. Slot 0 takes
bank 0, and each slot start selects the next bank in the order 0, 1, 2, 0. All
three banks count as free after reset. A valid word is stored at its offset in
the current slot.

A slot is well-formed when offset 0 holds a valid word with ``in_sof``, all
128 offsets hold valid words and no other ``in_sof`` falls in it. A slot that
carries no valid word is idle. Any other slot is broken. In particular, a slot
that starts without ``in_sof`` at offset 0 (at a free-running boundary or at
the first valid word after reset) is broken if it carries any word, and
``in_sof`` is ignored on a cycle without ``in_valid``. Only well-formed slots
are decoded. A broken slot returns its words as received with the flag set,
and an idle slot returns nothing.

An ``in_sof`` at a nonzero offset d breaks the running slot. It starts a new
slot at that word (a re-phase) when both of these hold:

- the bank that the new slot takes began its previous slot at least 257
  cycles before, and
- the slot before the running one began at least 129 cycles before.

Otherwise the word stays in the running slot, which runs to its boundary, and
the next slot is broken too, whether it starts at that boundary or by a later
re-phase.

The limit of 257 comes from the bank's reuse. With old and new the starts of
the bank's previous and next slot, the old frame's word k is read in old + 263
+ k and the new slot writes word k in new + 7 + k. The write must come at least
one cycle after the read, so new - old >= 263 + 1 - 7 = 257. With regular slots
the bank's previous slot began 256 cycles before the running slot, so any
offset d >= 1 gives 256 + d >= 257 and a frame that slips by one to three
cycles re-phases at once. The write delay to 7+k exists for this. With writes
at 4+k the limit would be 260, and a slip of one to three cycles would leave
all later frames broken.

The second condition protects the boundary that follows a re-phase. That
boundary comes 128 cycles after the re-phase and takes the bank of the slot
before the running one, so 129 + 128 = 257 cycles have passed since that bank's
previous slot began. A boundary that follows a boundary or the first slot after
reset takes a bank whose previous slot began at least 128 + 128 + 1 = 257
cycles before, or one not used since reset. Every slot start therefore keeps
the limit. Once three slots have started, the second condition follows from the
first, because a slot lasts at most 128 cycles. It decides only in the first
slots after reset, when an unused bank passes the first condition at any time.
With ``in_sof`` at 0, 50 and 100 cycles after the first word, the first
condition alone would let both re-phase. The boundary 128 cycles after the
second would then take bank 0 in 228 and overwrite slot 0's words before their
unload from 263. With both conditions the ``in_sof`` at 100 is refused, because
slot 0 began only 100 cycles before.

Each slot start restarts the loading set (``ing_restart``) and rotates the
bank. A slot that runs to its boundary, whether well-formed, broken or idle,
gets its window events at the offsets of the frame timeline: swap, stop,
discard, flush and capture. Only a well-formed slot is decoded, and the others
are swapped with ``ing_decode`` clear and captured. A slot that a re-phase
cuts short gets none of these events. Every slot is unloaded from its T0 + 263
on, with one read for each valid word. A newer slot's unload replaces an older
one from its own start, so a slot cut short at offset d returns its offsets 0
to d - 1.

In steady state a bank is written in T0 + 7 to T0 + 134, read and written by
flips in T0 + 145 to T0 + 261, read by the unload in T0 + 263 to T0 + 390,
and written again by the next frame from T0 + 391.

The flag of a slot is set when the slot is not well-formed, or when any of
the four ``stat_nonzero`` of its capture is set, which is when some component
syndrome of the frame as it leaves is nonzero. ``out_uncorrectable`` carries
the flag with every valid word of the slot. A well-formed slot whose window
runs with decode disabled returns its words as received, flagged when any of
their syndromes is nonzero.


Configuration and early stop
============================

The ring registers CONTROL and PASS_LIMIT hold the configuration: decode
enable, early stop enable and the pass limit (0 for none). The core latches its
copy of the configuration at every slot start (in cycle T0). A swap follows
only a boundary, which is itself a slot start, so each window uses the
configuration latched at that boundary, 5 cycles before its swap reaches the
slices. A change therefore takes effect at the next slot start and never in
the middle of a window. ``ing_decode`` is the latched decode enable of a
well-formed slot, and ``ing_pass_limit`` the latched pass limit.

Early stop ends the reads of a window once nothing can change any more. A
slice asserts ``stat_zero`` when it has loaded a decoding set since reset, all
64 decoding syndromes are zero and nothing of the slice is in flight. In flight
are reads of nonzero syndromes in decoder stages 1 to 4, stage-5 results with
a correction still to send, valid ``cor_`` registers, credits not yet home
(including a pulse in the credit input register), valid fold or flip inputs
and a pending flip write. ``stat_zero`` shows the state of two cycles before.
The crossbar asserts ``stat_busy`` for the state of the cycle before while any
lane entry, winner, accept or output register is valid. The top registers
both.

With early stop enabled for a decoded window, the top samples this status in
T0 + 138 to T0 + 243. The samples show the slices' state three cycles earlier,
from window cycle 1 on. After 8 consecutive samples with all four
``stat_zero`` set and ``stat_busy`` clear, the top sends ``ing_quiet`` for
one cycle. It reaches the slices 4 cycles later, and they read no more in
that window. The earliest ``ing_quiet`` is in the slices in T0 + 149, so
reads end after window cycle 15 at the earliest. A decoder stage holding a
read of a zero syndrome does not block ``stat_zero``, because such a read
issues nothing. The quiet state cannot be left, since any read then finds a
zero syndrome, so early stop changes no output bit and no flag. It saves power
and shows in ``stat_passes``. The 8 samples cover the one cycle by which the
slices report later than the crossbar, which can hide a fold between the
crossbar's output register and the slice's input register from one sample.


Counters
========

The core keeps five counters, and the ring node holds a copy of them.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - counter
     - width
     - rule
   * - FRAMES
     - 16, wrapping
     - slots that returned at least one valid word, counted at the edge that
       ends the cycle in which the first of them is in the out register
       (T0 + 269 + k for the first valid offset k)
   * - UNCORRECTABLE
     - 16, wrapping
     - the same slots whose flag is set, counted in the same cycle
   * - CORRECTED
     - 16, wrapping
     - accepted corrections, the sum of ``stat_accepted`` over all cycles
   * - LAST_PASSES
     - 4
     - ``stat_passes`` of slice 0 at the capture of the last decoded window,
       taken in T0 + 265
   * - LAST_HOLDS
     - 8, saturating
     - sum of the four ``stat_holds`` at the same capture

The core sends the five counters to the ring domain in T0 + 266 of every slot
that runs to its boundary, since each such slot is captured, and once after a
core reset, when ``core_ready`` rises (see Clock domains and crossings). Two
captures are at least 128 cycles apart. A slot that a re-phase cut short is
counted when its first word leaves and reaches the ring with the next copy.


Register ring
=============

The ring carries bytes on ``ring_*_data`` with ``ring_*_valid``. A packet is
three consecutive valid bytes followed by at least one idle cycle.

====  ============  ==========================================
byte  bits          content
====  ============  ==========================================
0     7             1 for a write, 0 for a read
0     6:0           hop count
1     7:0           register address
2     7:0           write data, or the read data on return
====  ============  ==========================================

The node forwards each byte after two ``ring_clk`` cycles (its input and
output registers) and decrements the hop count of the first byte of each run
by one, modulo 128. It executes a run of exactly three bytes whose hop count
arrives as 0. For a read it replaces the data byte with the register's value
as the byte passes. It does this before the length of the run is known, so a
longer run can leave with a replaced third byte, which the ring master
discards. A read's clear of FLAGGED and its high-byte snapshot, and a write,
take effect only when the idle cycle follows the data byte: at the edge that
samples that idle cycle for a read, and one edge later for a write. A run of
any other length is forwarded but never executed, and the node starts counting
again after the next idle cycle. A ring reset counts as an idle cycle, so a
packet cut by a reset is a short run downstream and costs only that packet.

Two read-only registers report the release and flagged frames. REVISION
(0x0A) reads the release number, 0x14 in release 1.4. Each of its bits
is driven by a tie cell of its own (``hpcd_tie_cells``), which the layout
keeps as placed, so that a later metal-only change can re-tie any bit with
no other cell touched. STATUS (0x0B) holds FLAGGED, which lets the host learn
from one byte whether a frame was flagged since its last look, instead of
reading the 16-bit UNCORRECTABLE count in two reads and comparing it. The
only news of a flagged frame that already reaches the ring domain is the
counter copy, so FLAGGED is set when the ring node's copy takes a new
UNCORRECTABLE count that is not zero, and no crossing is added for it. The
read that returns FLAGGED clears it. The zero count that follows a core reset
is not a flag, and a count that wraps to exactly 0 goes unseen.

Both registers came into release 1.1 as a late change, made in metal on the
routed top with spare cells. From release 1.2 they are part of the RTL, and
the layout builds them as ordinary logic.

The register map is in the interface document.


Clock domains and crossings
===========================

``clk`` runs at 1.15 GHz (0.8696 ns), the speed grade of release 1.4. Every
level is timed at SS, 0.63 V and 100 C with 5% on-chip variation and an
uncertainty of 28 ps for setup, and at FF with 8 ps for hold, in functional
and shift mode. The same layouts serve the nominal grade of releases 1.0 to
1.3, 1.0625 GHz (0.941 ns). Every constraint file takes the core period from
the variable ``CORE_PERIOD`` (ps), which defaults to the new grade, and the
bounds below that are one core period follow it. ``ring_clk`` stays at
4.0 ns and the shift clock at 10 ns.

``clk`` and ``ring_clk`` are asynchronous. The configuration and the counters
cross between them as held data behind a toggle, and the core's ready level
crosses alone. The SRAM port clocks of release 1.3 are ``clk`` behind clock
gates (see Scan and clock gating), so they belong to its domain and add no
crossing. Each toggle and the level pass through ``hpcd_sync`` (two plain
flops) in the receiving domain. A reset clears a toggle and never its held
data, which changes only with a send. The held data carries the toggle value
of its send, and the receiver takes it only when the synchronized toggle
changes to that value, so a toggle cleared by a reset loads nothing. At
power-up the two resets are therefore held low together (interface, Register
ring).

The ring registers are the master copy of the configuration. The ring node
sends the configuration (loads the held data and flips its toggle) in the
first ring cycle after its own reset, after each write to CONTROL or
PASS_LIMIT, and when it sees ``core_ready`` rise. The held data changes only
with a send, at most once per ring cycle, and the core takes it
at most four ``clk`` cycles (3.48 ns) after the toggle changes, within one ring
period. The core ignores transfers
while it is in reset. It holds ``core_ready`` low in reset and for 16 cycles
after, longer than two ring periods, so the ring node always sees the level
fall and rise again and sends the configuration once more. Neither reset alone
can therefore leave the two copies apart, or make the result depend on how many
writes came before. The resend reaches the core about 45 ``clk`` cycles after
``rst_n`` rises (estimate from the stage counts). The first window decoded
after a core reset uses the configuration latched at the first boundary, at
least 128 cycles after the first slot start and 134 cycles after ``rst_n``
rises, so it always has the resent values.

Counters cross the other way once per slot, as described under Counters. The
ring node takes a copy at the third ``ring_clk`` edge after the send, over a
data path of one core period: about 91 ns at the slowest ring clock of 30 ns,
within the 128 ``clk`` cycles (111 ns) between copies. A ring read therefore
does not wait on ``clk``. The zero copy after a core reset follows the last
copy by the time ``rst_n`` is low and 22 cycles, so with ``ring_clk`` slower
than 4.0 ns every core reset holds ``rst_n`` low for at least three ring
periods (interface, ``ring_clk``).


Resets
======

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released
synchronously. Each passes through ``hpcd_reset_sync`` (two flops with
asynchronous clear, the only flops without scan) and then ``hpcd_sync`` in its
own clock domain before it drives any logic, so that reset assertion also
reaches the synchronously reset logic as a timed signal. All other logic
resets synchronously. In ``test_mode`` the port drives the reset directly,
through ``hpcd_reset_bypass``, which takes the port through an AND cell of its
own with ``test_mode``. That cell is kept through synthesis and layout, so
that with ``test_mode`` at 0 its output is constant and no path leads from a
reset port to the logic in functional mode. A bypass mux merged into a larger
gate would keep such a path through one of its inputs.

The core reset passes the synchronizer, ``hpcd_sync`` and one distribution
register in front of every unit of the top and every partition. The wide
ingress and egress stations take one copy of that register per group of
loads: in the egress one for each station of each slice's 64-bit return, one
for the valid and sof line and one for the flag registers, and in the ingress
one for the input register and first station, one for the second station and
one for each partition's port registers. Every copy is loaded from the
synchronized core reset in the same cycle as the other distribution
registers, so all copies are equal in every cycle, and no reset net into a
wide station needs a long buffer tree. Each partition
registers it once more at its input, so the five partitions enter and leave
reset together, one cycle after the top's units. A word accepted in the first
cycle after reset reaches the slices four cycles later. The top's logic is in
reset from the fourth ``clk`` edge after ``rst_n`` falls, and ``in_*`` is first
sampled at the sixth edge after it rises (one edge later when the first
synchronizer stage resolves late). The ring node has no distribution register:
it is in reset from the third ``ring_clk`` edge after ``ring_rst_n`` falls and
samples ``ring_in_*`` from the fifth edge after it rises.

A reset of one domain clears only that domain and drops its traffic in flight.
No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reset
     - effect
   * - ``rst_n`` alone
     - Clears the top's ``clk`` logic and all five partitions. Words and
       corrections in flight are lost and their words do not leave.
       ``out_*`` are 0 until the first word sampled after the reset leaves.
       Counters restart from 0 and are copied to the ring domain when
       ``core_ready`` rises, 16 cycles after the core leaves reset. Until
       then the ring node's copies keep the last count taken. The
       core's configuration copy takes the
       reset values of CONTROL and PASS_LIMIT until the resend replaces them
       with the ring's values. No slot runs until the first valid word.
   * - ``ring_rst_n`` alone
     - Clears the ring node. CONTROL and PASS_LIMIT return to their reset
       values and are sent to the core, which uses them from its next slot
       start. The counter copies read 0 until the next copy from the core
       brings the core's totals. A copy whose load edge falls while the ring
       node is in reset is never loaded, and the next one is. Bytes in the
       node's two registers are lost.
       Frames are not disturbed.

.. list-table::
   :header-rows: 1
   :widths: 44 18 38

   * - register
     - restored by
     - value
   * - CONTROL, PASS_LIMIT (ring)
     - ``ring_rst_n``
     - 0x03, 0x00
   * - core configuration copy
     - ``rst_n``
     - 0x03, 0x00 until the resend
   * - FRAMES, UNCORRECTABLE, CORRECTED, LAST_PASSES, LAST_HOLDS (core)
     - ``rst_n``
     - 0
   * - counter copies and high-byte snapshots (ring)
     - ``ring_rst_n``
     - 0 until the next copy
   * - STATUS (ring)
     - ``ring_rst_n``
     - 0x00, and ``rst_n`` leaves it as it is
   * - partition state, slots, delay line
     - ``rst_n``
     - cleared
   * - SRAM contents
     - none
     - not needed, since each word is written before it is read


Scan and clock gating
=====================

Full scan uses SDFH flops, which have no asynchronous reset. In shift mode
``scan_en`` and ``test_mode`` are 1 and both clocks run at 100 MHz. Clock gates
are ``hpcd_clock_gate`` instances whose test enable is ``scan_en``. They gate
register groups that load on a condition: the loading syndrome set in groups of
eight rows and each decoding syndrome row in the slices, and each lane queue
entry, winner register and history in the crossbar.

From release 1.3 each SRAM port is clocked through a gate of its own as well,
six gates in a slice, because the SRAMs took 65.8% of the block's power at the
workload while each port is enabled in only 28 to 30% of the cycles (run
record Power baseline of run r15, section Largest consumers). The read gate
is enabled by ``ren_in`` and the write gate by ``wen_in``, which the bank
logic drives for its own port alone. The gate latches its enable while
``clk`` is low, so the SRAM pin sees a clean pulse in exactly the cycles in
which the port acts.

.. list-table::
   :header-rows: 1

   * - mode
     - read clock ``rclk``
     - write clock ``wclk``
   * - functional
     - pulses in the cycles with ``ren_in``
     - pulses in the cycles with ``wen_in``
   * - shift (``scan_en`` at 1)
     - pulses in every cycle
     - pulses in every cycle

The model of the SRAM reads and writes only on an edge with its enable high,
so in functional mode the gates change no read data and no stored word. The
test enable is ``scan_en``, as for every other gate. In shift mode the gates
are then open and the SRAM sees the free-running clock of release 1.2, so
shift timing into and out of the SRAM does not depend on the gate's latch or
on the shifting flops that drive the enables. The enables come from flops in
the chains, so the SRAMs can be read and written with shifted values during a
scan load, and their contents are undefined after one, as before.

Chains never mix clocks, and a chain never ends on the first stage of a
synchronizer, whose captured value is unpredictable.

In functional mode ``scan_en`` is 0, so a scan input reaches only the scan
data pin of the first flop of its chain, which then takes its data input.
The top's constraints therefore take setup from ``scan_in`` as a false path
in functional mode and keep its hold check. The equivalence proofs of every
level, with ``scan_en`` at 0 and the scan outputs left out, show that no
register and no functional output depends on a scan input. Without the
exception the port delay and the wire across the die into slice 2's chains
needed 878.6 ps in run r17.

==========  ======  ============  ======================================  =============
level       chains  clock         top-level ports                         flops a chain
==========  ======  ============  ======================================  =============
slice       4       ``clk``       ``scan_in[4s+c]`` for slice s, chain c  940 to 941
crossbar    4       ``clk``       ``scan_in[19:16]``                      861
top         4       ``clk``       ``scan_in[23:20]``                      994 to 996
top         1       ``ring_clk``  ``scan_in[24]``                         149
==========  ======  ============  ======================================  =============

The lengths are those of the stitched layouts of release 1.4.1 (run r23). The
slice's and the crossbar's are those of releases 1.2 to 1.4, and the top's
four clk chains hold 24 flops more than in release 1.3, the reset copies by
load group and the counters' tag. The spare flops of each level join its chains: 15 in
a slice, 8 in the crossbar, and at the top 7 on ``clk`` and 8 on
``ring_clk``. The ring chain also holds the STATUS flop and the
configuration's tag. The longest chain
has 996 flops, so a full load takes 9.96 us at 100 MHz. Each chain runs out
from its ``scan_in`` pin and back to its ``scan_out`` pin, so that both ends
sit at the partition's scan pins.

A shift simulation (``make own-scan``) runs each level's routed netlist with
the kit's cell models from an all-unknown start, with ``scan_en`` and
``test_mode`` at 1 and the resets released. It shifts a different
pseudo-random pattern, longer than the longest chain, into every chain at once and
expects it at ``scan_out`` after exactly the chain's length in cycles,
inverted where the chain has an odd number of inverting stages, and never
unknown once the chain is full. At the top, the partitions' chains are shifted
through the partitions' own netlists. In run r08 every chain of the three
levels passed. The chains hold no lockup latches.


Floorplan
=========

The top outline is a 2:1 rectangle with its long edge to the south, 350.46 x
175.23 um as the flow places it (placement of commit 6283bcb). The DSP abuts the south edge and the
framer faces it across a channel, so all wide interfaces sit there. A strip
along the south edge holds the top's logic: the ring node at the west end,
ingress across the western half and egress across the eastern half, with the
scheduler near the centre. The partitions stand above the strip.

.. code::

   north +--------------------------------------------------------------+
         | S1 slice 142x69 R0 |ch| xbar   |ch| S2 slice 142x69 MY      |
         |--------------------|  | 31x150 |  |-------------------------|
         | S0 slice 142x69 R0 |  |        |  | S3 slice 142x69 MY      |
   west  +--------------------------------------------------------------+
   clk   | ring node, ingress (western half)   sched | egress (eastern)  |
   ring  +--------------------------------------------------------------+
   south     in_data 0 to 255 west to east     out_data in framer order

=========  =============  =============  ===========  ===========
partition  size (um)      origin (um)    orientation  utilization
=========  =============  =============  ===========  ===========
S0         141.5 x 69.1   6.2, 22.7      R0           52%
S1         141.5 x 69.1   6.2, 103.8     R0           52%
crossbar   31.1 x 149.9   159.6, 22.8    R0           50%
S2         141.5 x 69.1   202.7, 103.8   MY           52%
S3         141.5 x 69.1   202.7, 22.7    MY           52%
=========  =============  =============  ===========  ===========

The floorplan step of each partition flow sizes the partition from its
synthesized cell area, with every flop counted at the size of its scan twin,
its SRAMs and the utilization in the table. At 2 decoders it gives the slice
4,033 um^2 of cells and 843 um^2 of SRAM in 141.6 x 69.4 um (height to width
0.48). The crossbar is given the height of the slice stack, 31.1 x 149.9 um
(height to width 4.8), so that each slice's lanes meet it across a straight
channel. The partitions and channels are 2 x 141.6 + 31.1 + 2 x 12 = 338.4 um
wide, with about 6 um at the west and east edges. The height is a 22.1 um
strip, 2 x 69.4 + 12 = 150.8 um of partitions and the margin at the north
edge, 175.2 um in all, so the outline is 2:1. The channels are 11.96 um
between the columns and 11.97 um between the rows. A mirrored partition's east
edge lies 0.024 um past an M5 track, so that its south pins stay on the top's
tracks (S2 and S3 at x = 202.638 um).

From release 1.3 the slice's synthesis gives 0.6% less cell area, so its
outline is 141.5 x 69.1 um (141.48 x 69.12). The same rules then place the
partitions as in the table above, and the outline stays 350.46 x 175.23 um.
The channels are 11.958 to 11.976 um between the columns and 12.000 um
between the rows (run r16).

From release 1.4 each partition's outline is a stated figure of its
floorplan settings, release 1.3's as routed in run r17: the slice 141.48 x
69.12 um with a core of 248 rows of 2,580 sites, and the crossbar 31.05 x
149.85 um with 547 rows of 535 sites. Synthesis no longer moves the outline.
The floorplan step reports the utilization that results and stops when the
cells would take more than 70% of the core outside the SRAMs, and the
floorplan check holds every level's outline to its stated figure, the top's
to the one derived from the partitions. At 0.8696 ns the slice starts at
52.0% and the crossbar at 50.3% (run r18).

The west column is R0 and the east column MY, so each slice faces the
crossbar with its own east edge and the strip with its south edge. Slice
pins for ``ing_``, ``egr_``, ``stat_``, clock, reset and scan are on the
south edge, the scan pins at its east end so that chains in the mirrored
column start and end near the top's west edge, and ``cor_``, ``fold_`` and ``flip_`` pins on the east edge. The
crossbar takes slice 0 on the lower half of its west edge, slice 1 on the
upper half, slice 2 on the upper half of its east edge and slice 3 on the
lower half, and its control and status on its south edge.

Each slice's three ``fakeregfile_128x64`` (8.36 x 33.6 um, pins on the west
edge on M4) sit in a row along its south edge, one in each third of the edge,
MY so that their pins face east toward the logic, with a halo of about 1 um
and a pin channel of about 4 um beside each pin edge kept free of logic. M5
and M6 cross them.

Partitions route on M1 to M6 and bring their supplies out as M6 straps. The
top routes on M1 to M7. M7 is the only layer over a partition, and M8 and M9
carry power.

Spare cells
-----------

Every level carries spare cells from release 1.1 on, so that a late change
can be made in metal alone once the base layers are fixed. They stand in
small clusters of 20 cells on a regular grid over the area that the level's
own logic uses.

=======  =====  ==========================================================
cell     count  use
=======  =====  ==========================================================
NAND2x1  4      two-input NAND
NOR2x1   4      two-input NOR
INVx1    2      inverter
AOI21x1  1      AND-OR-invert
OAI21x1  1      OR-AND-invert
AO22x1   1      two-input mux, with the select and its inverse (the library
                has no mux cell)
XOR2x1   2      XOR, or XNOR with one input taken from a flop's QN
BUFx2    1      buffer
TIEHIx1  1      high tie, output open
TIELOx1  2      low tie of each of the cluster's two rows
SDFHx1   1      scan flop without reset
=======  =====  ==========================================================

=========  ================================  =====  ========  ======  ===========
level      region (um)                       grid   clusters  cells   flop clock
=========  ================================  =====  ========  ======  ===========
slice      whole core                        5 x 3  15        300     ``clk``
crossbar   whole core                        2 x 4  8         160     ``clk``
top        ring node, x 36 to 112 of strip   4 x 2  8         160     ``ring_clk``
top        south strip, x 112 to 344         3 x 1  3         60      ``clk``
top        west channel                      1 x 2  2         40      ``clk``
top        east channel                      1 x 2  2         40      ``clk``
=========  ================================  =====  ========  ======  ===========

That is about 1% of each partition's cells. The top has more, because the
share beside the ring node and the ring side of the crossing is sized for a
change of the register ring: it holds 16 XOR2 and 32 each of NAND2 and NOR2.

The clusters are placed in the floorplan step after the taps, each at the
free pair of rows nearest its grid point, as fixed cells that placement,
repair and fill go round. The outline is made before them, so the starting
utilization of the logic stays 52% in the slice and 50% in the crossbar, and
the spares take about 0.3% of the partitions' core area and under 0.1% of the
top's on top of it.

The low tie of each row holds every input of the row's gates and the data
input of the flop. Gate outputs and the high tie's output are left open.
Repair would give every tied pin a tie cell of its own, so the spare gates
and their tie nets are marked so that repair leaves them alone. Each spare
flop is on the clock net of its domain from the floorplan on, so the tree
builder takes it as a sink and a change needs no tree work. Its scan enable
is on ``scan_en``, and it is stitched into a chain by location like every
other flop. A flop that a change takes is thus already in a chain, so no
chain has to be rewired, and the shift test covers every spare flop.

The open outputs are the Y pins of all spare gates and the H pin of every
high tie, and the tied inputs are every input pin of a spare gate and the D
pin of every spare flop. The structure check of the sign-off command reports
neither an open output nor a tied input, so its configuration lists none of
them. The floorplan check holds each level's spare count, mix and spread to
this plan, with each cluster within 10 um of its grid point.


Clock trees
===========

``clk`` enters on the west edge inside the south strip and runs east along the
strip to the die centre, where it branches to the five partitions' clock pins
and to the top's register groups. The branches to S1 and S2 run up the
channels beside the crossbar. Each partition builds its own tree from its
pin, and the top's branches are matched to the partitions' insertion delays,
so that the skew between port registers on the slice to crossbar and top to
slice paths stays small. Flat timing measures it. ``ring_clk`` enters on the
west edge next to the ring node and clocks only the ring node.

Each partition's tree is bounded to 25 ps of skew. The crossbar builds its
tree without buffers placed for timing, because at 0.8696 ns the
timing-driven tree held 258 buffers and took the crossbar over its power
goal, while the plain tree held 163 and left +40.5 ps of setup slack (run
r18). The slice and the top keep timing-driven trees. In the routed layouts of
run r05 at SS, the top's registers are clocked at about 570 ps and the
partitions' clock pins at 278 to 324 ps, and with the partitions' own tree
delays from their views (281 ps slice, 228 ps crossbar) their registers land
within about 20 ps of the top's.

The SRAMs' port clock gates are taken off the tree while it is built and then
hung on the branch two levels above the register leaf nearest their SRAM pin.
A BUFx12f beside each SRAM pin drives the pin from its gate, because the
gate's own output gave the 25 fF pin an edge of about 390 ps at SS. Gate and
buffer take the place of the last branch buffer and the leaf, so each SRAM
pin is clocked close to the registers that it exchanges data with. The
slice's routed layout gave these arrivals, midway between early and late,
with the worst slack of each path kind over the six pins in both modes.

=======================================  ================  ================
slice, run r16                           SS (setup)        FF (hold)
=======================================  ================  ================
SRAM clock pins                          273.0 to 282.3    144.0 to 151.0
registers on the SRAMs' paths            262.4 to 269.8    140.4 to 146.4
clock pins of the six SRAM gates         192.5 to 201.0    104.0 to 110.5
registers into and out of the SRAMs      +142.9 ps         +25.2 ps
read data back into write data (flip)    +429.1 ps         +145.1 ps
gate enables                             +207.6 ps         +140.0 ps
=======================================  ================  ================

Arrivals are in ps. ``make paths-hpcd_slice`` writes these rows for each
SRAM and mode. The gates see the clock about 70 ps (SS) ahead of the
registers, which the enables, launched from registers a cycle earlier, can
afford.


Buses
=====

Each bus is registered at stations in the top. The number of stations is set
by fan-out and by the register that a partition boundary needs on both
sides, not by wire delay. A cycle leaves about 0.74 ns after clock to output,
setup and the 28 ps uncertainty. The platform's M7 has 12.5 ohm/um and
0.147 fF/um, so 200 um of unrepeated M7 has an Elmore delay of about
0.5 x 12.5 x 0.147 x 200^2 fs = 37 ps, well under 0.1 ns with its driver
(estimate). The longest route, about 460 um from the west end of ``in_data``
to the far end of S2's pin edge, would still fit in one cycle unrepeated
(about 0.19 ns by the same estimate).

.. list-table::
   :header-rows: 1
   :widths: 15 15 40 16 14

   * - bus
     - width
     - route and layer
     - registers
     - cycles (limit)
   * - ingress broadcast
     - 288 to each slice (256 data, 32 control), 2 to the crossbar
     - ``in_reg`` along the south edge under the pins, stations 1 and 2 in
       the western strip, station 3 one copy per partition, for S1 and S2 in
       the channel above S0 and S3 after an M7 flyover across them
     - ``in_reg`` k, stations k+1 to k+3, ``ing_`` register k+4
     - 4 (5)
   * - egress returns
     - 4 x 64
     - S1 and S2 fly over S0 and S3 on M7 to the strip, then east along the
       strip to the ``out_data`` pins
     - ``egr_data`` 265+k, stations 266+k to 268+k, out register 269+k
     - 4, 5 to the framer's edge (6)
   * - corrections
     - 48 per slice out (24 per lane), 2 credits back
     - across the 12 um channel into the crossbar
     - see Crossbar pipeline
     - 6 to the syndromes, 7 to the bank (8)
   * - folds and flips
     - 30 and 14 per slice
     - crossbar to slice across the channel
     - part of the correction path
     -
   * - status
     - 14 per slice, 4 from the crossbar
     - partition south edges to the scheduler in the strip
     - partition output register, top input register
     - 1

Ingress needs at least ``in_reg`` (the 0.376 ns input delay leaves 0.466 ns,
so it sits at the pins), the top's boundary register and the slice's input
register. The two stations between them carry the broadcast along the strip,
and station 3 splits it by partition, so the last hop carries a fan-out of
five over at most about 200 um. The fifth cycle that the specification allows stays in reserve. All
partitions get the same four cycles, so the frame events reach the four
slices and the crossbar together.

Vertical buses reach S1 and S2 by flying over S0 and S3 on M7 rather than by
feedthroughs. The four slices are identical hardened copies, and a
feedthrough would make S0 and S3 differ from S1 and S2 and take pins and M1 to
M6 tracks in their densest logic. A slice is 141.6 um wide, which gives about
2,210 M7 tracks at the 0.064 um pitch. The flyover needs 288 + 64 = 352 of
them per column, about 16%, and must leave the via sites from the M8 mesh to
the slices' M6 straps free.


Power
=====

The top's grid is a mesh of M8 and M9 straps, 1.6 um wide, with a strap of
each rail every 5.4 um. M7 straps, 0.544 um wide and as dense, run north over
the whole die and take the partitions' current from their M6 straps through
via arrays at every crossing. M5 and M6 straps cover the strip. The mesh is
fed at the chip's micro-bumps, which sit on a 43.2 um grid over the top with
VDD and VSS in a checkerboard, so that the bumps of one rail are 61 um apart.
Each bump's pad is 16 um across and centred 1.35 um east of a VDD strap, so
that it covers three M9 straps of its rail, and the analysis feeds each of
them at points 2 um apart along the pad.

Inside a partition, M6 straps 5.4 um apart for each rail are the partition's
supply pins. M5 straps below them feed the M2 rails of the standard cells.
The rails are thin, so a cell at the end of a rail beside an SRAM's halo is
fed from one side only, and in the slice the M5 straps are 2.7 um apart to
keep such a cell within 1.4 um of a strap. Each SRAM brings its supplies out
as M4 rails and has its own M5 straps at 1.08 um, eight for each rail, which
join the M6 straps above it.

Static IR drop is at most 3% per rail. The drops of the two levels add,
because the current of each cell passes first through the top's mesh and
then through its partition's grid, so the limit is split between them, 2.25%
for the top and 0.75% for each partition. The top takes the larger share
because its mesh carries the current of all five partitions across the
outline, while a partition's grid carries only its own current over a short
distance to the nearest M6 strap. Each SRAM is taken at 4 mW in the
analysis.

Power at the workload is measured by the sign-off power check on the
testbench's workload run at 0.8696 ns in functional mode, at TT. The top
counts each partition at the power of its own run. Power at the workload
scales with the clock, so release 1.4 keeps release 1.3's energy per frame,
and its targets are release 1.3's times 1.15 / 1.0625. Each level's sign-off
configuration holds its target as a goal on ``power_mw``. The power at the
nominal grade (0.941 ns) is held to release 1.3's targets, so that the
leakage of the faster cells shows.

==========  ==========  ===========  =============  ===============
level       target      at 0.941 ns  release 1.2    release 1.3
==========  ==========  ===========  =============  ===============
block       146.1 mW    135.0 mW     179.92 mW      132.54 mW
slice       31.39 mW    29.0 mW      39.90 mW       27.91 mW
crossbar    3.32 mW     3.07 mW      3.01 mW        3.01 mW
==========  ==========  ===========  =============  ===============

The crossbar's target at 0.941 ns is its power in release 1.2 plus 2%. The
figures of release 1.2 are those of run r15 and those of release 1.3 of run
r16, both at 0.941 ns. The
SRAM's typical view charges its power to the clock pins alone, so gating
the port clocks (see Scan and clock gating) cuts the slice's SRAM share from
17.61 to 5.41 mW. The 4 mW of each SRAM in the IR analysis are a fixed
figure and stay in the total.


Port budgets
============

All partition ports except ``clk``, ``scan_en``, ``scan_in``, ``scan_out``
and the static ``slice_id`` come straight from a register or go straight
into one. Each is constrained at its partition with an input delay of
0.56 ns or an output delay of 0.6 ns, counted from the mean clock arrival at
the registers, except the slice's ``egr_*``, whose output delay is 0.7 ns.
``rst_n`` is included. With the 28 ps setup uncertainty each
partition keeps 0.8696 - 0.56 - 0.028 = 0.282 ns between an input pin and its
register, and 0.8696 - 0.6 - 0.028 = 0.242 ns between a register and its
output pin. In run r17 at 0.941 ns the longest of these paths took 239 ps
at an input (``ing_restart`` into the slice, with its hold buffers) and
185 ps at an output (the crossbar's ``s*_fold_*``), so the inputs get the
larger share. The returns of slices 1 and 2 fly over slices 0 and 3 to the
egress station, which took the top 601 ps behind slice 1's ``egr_data`` pin
in r17, while the slice used 103 ps before it. ``egr_*`` therefore keeps
0.8696 - 0.7 - 0.028 = 0.142 ns inside the slice and leaves 0.7 ns to the
top.

A path between two partitions, or between a partition and a top station,
passes one partition's output side, the top's wire and the other's input
side. The two partition sides use at most 0.242 + 0.282 = 0.524 ns of the
0.842 ns that a cycle leaves after uncertainty, so 0.6 + 0.56 - 0.8696 + 0.028
= 0.318 ns remain for the top-level wire between the pins (one channel or
one station hop). In run r17 the worst crossing was slice 1's ``egr_data``
into the top's return register, 776.4 ps in all with 101 ps inside the
slice, and the latest arrival at a slice input pin was 512 ps after the mean
clock arrival (``ing_data`` of slice 2), which leaves 48 ps to the input
budget. Flat timing with extracted parasitics across both levels checks
each such path and each pin against these budgets. The budgets stay the same
at the nominal grade, where each partition keeps 71.4 ps more.

===========================  ============  ===============  ===============
ports                        clock         delay (ns)       period (ns)
===========================  ============  ===============  ===============
partition inputs             ``clk``       0.56 in          0.8696
partition outputs            ``clk``       0.6 out          0.8696
slice ``egr_*``              ``clk``       0.7 out          0.8696
``in_*``                     ``clk``       0.376 in         0.8696
``out_*``                    ``clk``       0.424 out        0.8696
``ring_*``                   ``ring_clk``  1.8 in, out      4.0
all ports, shift mode        both          2.5 in, out      10.0
===========================  ============  ===============  ===============
