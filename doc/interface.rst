========================
Stralsund-HPCD interface
========================

Stralsund-HPCD is seen at the ports of ``hpcd_top`` and, inside it, at the
boundaries of its hardened partitions, the four slices (``hpcd_slice``) and the
fold crossbar (``hpcd_xbar``). Its registers are reached over the register
ring. Cycle numbers follow the specification's cycle conventions. They count
from T0, the cycle in which the top's input register holds the word at slot
offset 0, and the word at offset k arrives in cycle k. For a partition input
the cycle given is the one in which the partition's input register holds the
value, so the port itself carries it one cycle earlier. For an output it is the
cycle in which the output register, and so the port, holds it. All partition
ports except ``clk``, ``scan_en``, ``scan_in``, ``scan_out`` and ``slice_id``
come straight from a register or go straight into one. A partition's outputs
are 0 while it is in reset, except the slice's ``cor_component``,
``cor_position`` and ``cor_time``, which are defined only with their
``cor_valid`` bit.


Top level
=========

``hpcd_top`` connects to the line-side DSP on the western half of its south
edge, to the framer on the eastern half, and to the register ring, clocks,
resets and scan on its west edge. The floorplan places every south pin where
the pin order ``flow/hpcd_top.pins`` lists it.

.. list-table::
   :header-rows: 1
   :widths: 17 6 6 10 47 14

   * - port
     - dir
     - width
     - clock
     - timing
     - reset value
   * - ``clk``
     - in
     - 1
     -
     - 0.8696 ns (0.941 ns at the nominal grade) functional, 10 ns in shift
       mode
     -
   * - ``rst_n``
     - in
     - 1
     - async
     - Active low. The top's logic is in reset from the fourth ``clk`` edge
       after it falls, so the out register holds its last word in the cycle
       after the third edge. ``in_*`` is first sampled at the sixth edge
       after it rises.
     -
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - A valid word is sampled at edge k and held by ``in_reg`` in cycle k.
       Input delay 0.376 ns.
     - ignored in reset
   * - ``in_sof``
     - in
     - 1
     - ``clk``
     - Marks the first word of a frame. Ignored when ``in_valid`` is 0.
     - ignored in reset
   * - ``in_data``
     - in
     - 256
     - ``clk``
     - Bit p is frame position p. Pins ascend west to east.
     - ignored in reset
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - ``in_valid`` sampled 270 edges earlier. The out register holds a word
       sampled at edge k in cycle 269+k.
       Output delay 0.424 ns.
     - 0
   * - ``out_sof``
     - out
     - 1
     - ``clk``
     - Equals ``in_sof`` of the same word, 0 when ``out_valid`` is 0.
     - 0
   * - ``out_uncorrectable``
     - out
     - 1
     - ``clk``
     - The flag of the word's slot, with each valid word of the slot, 0
       when ``out_valid`` is 0.
     - 0
   * - ``out_data``
     - out
     - 256
     - ``clk``
     - The corrected word, 0 when ``out_valid`` is 0. Pins in the framer's
       order. No specification of the framer's pins is available, so that
       order is taken as ascending west to east.
     - 0
   * - ``ring_clk``
     - in
     - 1
     -
     - 4.0 ns functional, 10 ns in shift mode. It may run slower, up to
       30 ns, when every core reset holds ``rst_n`` low for at least three
       ring periods.
     -
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Active low. The ring node is in reset from the third ``ring_clk``
       edge after it falls, so the last byte it returns is the one sampled at
       the first edge after the fall. ``ring_in_*`` is first sampled at the
       fifth edge after it rises.
     -
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - Byte valid. Input delay 1.8 ns.
     - ignored in reset
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - Packet byte.
     - ignored in reset
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - ``ring_in_valid`` two edges later. Output delay 1.8 ns.
     - 0
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - The byte received two edges earlier, with the first byte of a run
       decremented and a read's data replaced, 0 when ``ring_out_valid``
       is 0.
     - 0
   * - ``scan_en``
     - in
     - 1
     - both
     - 1 shifts the chains, 0 in functional mode. Test enable of all clock
       gates, so that at 1 the SRAMs' port clocks run in every cycle.
     -
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 drives the resets straight from ``rst_n`` and ``ring_rst_n``,
       bypassing the synchronizers.
     -
   * - ``scan_in``
     - in
     - 25
     - ``clk``, ``ring_clk``
     - Bit 4s+c is slice s chain c (0 to 15), bits 19:16 the crossbar's
       chains, 23:20 the top's ``clk`` chains, 24 the top's ``ring_clk``
       chain.
     -
   * - ``scan_out``
     - out
     - 25
     - ``clk``, ``ring_clk``
     - Chain outputs in the order of ``scan_in``. Tied to 0 in the RTL until
       the chains are stitched.
     - 0

Each valid word leaves 270 cycles after it arrived, whether or not it belongs
to a well-formed frame, except for words in flight at a core reset, which are
lost. The uncorrectable flag of a slot is set when the slot is broken, or when
some component syndrome of the frame as it leaves is nonzero. A well-formed
frame decoded with decoding enabled leaves corrected when it has at most two
errors, or three errors that do not all lie in one component. The slot rules
that decide which frames are decoded are in the specification's section on
frame slots and banks.


Slice partition
===============

``hpcd_slice`` is instantiated four times as ``u_slice0`` to ``u_slice3``,
with ``slice_id`` tied to the instance number. Slice s owns components and
positions 64s to 64s+63. D is ``DECODERS`` (2) and F is ``FOLD_PORTS`` (2).
Lane d of a vector uses bit d, bits 8d+7:8d or bits 7d+6:7d, and fold port f
uses bit f, bits 6f+5:6f or bits 8f+7:8f.

.. list-table::
   :header-rows: 1
   :widths: 19 6 6 13 44 12

   * - port
     - dir
     - width
     - cycle
     - meaning
     - reset value
   * - ``clk``
     - in
     - 1
     -
     - Core clock.
     -
   * - ``rst_n``
     - in
     - 1
     -
     - Synchronous reset, active low, two edges behind the top's reset.
     -
   * - ``slice_id``
     - in
     - 2
     - static
     - Slice number.
     -
   * - ``scan_en``
     - in
     - 1
     -
     - Shift enable. Test enable of the slice's clock gates, so that at 1 the
       six SRAM port clocks run in every cycle.
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     -
     - Chains 0 to 3. ``scan_out`` is tied to 0 in the RTL.
     - 0
   * - ``ing_valid``
     - in
     - 1
     - 4+k
     - ``in_valid`` of offset k.
     -
   * - ``ing_data``
     - in
     - 256
     - 4+k
     - The whole word of offset k, ignored when ``ing_valid`` is 0.
     -
   * - ``ing_addr``
     - in
     - 7
     - 4+k
     - Offset k, the SRAM address of the word.
     -
   * - ``ing_bank``
     - in
     - 2
     - 4+k
     - The slot's bank (0 to 2), written in 7+k.
     -
   * - ``ing_restart``
     - in
     - 1
     - 4
     - Offset 0 of a slot start, valid or not. The loading set holds the fold
       of this word alone in 6.
     -
   * - ``ing_swap``
     - in
     - 1
     - 133
     - The decoding set takes the loading set at edge 134, the window counter
       is 0 in 134, and each lane's credit count is set to 4.
     -
   * - ``ing_decode``
     - in
     - 1
     - 133
     - With ``ing_swap``, the window is decoded.
     -
   * - ``ing_pass_limit``
     - in
     - 3
     - 133
     - With ``ing_swap``, passes per decoder, 0 for no limit.
     -
   * - ``ing_swap_bank``
     - in
     - 2
     - 133
     - With ``ing_swap``, the bank of the frame swapped in, which takes the
       window's flips.
     -
   * - ``ing_stop``
     - in
     - 1
     - 248
     - The last read cycle of the window.
     -
   * - ``ing_quiet``
     - in
     - 1
     - at most one cycle of a window
     - No reads from the next cycle until the next swap.
     -
   * - ``ing_discard``
     - in
     - 1
     - 255
     - Decoder stages and ``cor_`` registers are cleared at edge 256, and
       credit pulses are ignored until the next swap.
     -
   * - ``ing_capture``
     - in
     - 1
     - 261
     - ``stat_nonzero``, ``stat_passes`` and ``stat_holds`` are taken from the
       state of this cycle.
     -
   * - ``ing_read``
     - in
     - 1
     - 263+k
     - Unload read of offset k, sent only when word k is valid.
     -
   * - ``ing_read_addr``
     - in
     - 7
     - 263+k
     - Offset k.
     -
   * - ``ing_read_bank``
     - in
     - 2
     - 263+k
     - Bank of the slot being unloaded.
     -
   * - ``egr_data``
     - out
     - 64
     - 265+k
     - Positions 64s to 64s+63 of offset k, bit b for position 64s+b, and
       0 when no read was presented two cycles before.
     - 0
   * - ``cor_valid``
     - out
     - D
     - t+6, t+7
     - A correction on lane d. The first correction of a read in cycle t is
       here in t+6 and the second in t+7. At most one per lane and cycle.
     - 0
   * - ``cor_component``
     - out
     - 8D
     - with ``cor_valid``
     - i, global index of the decoded component.
     - any
   * - ``cor_position``
     - out
     - 8D
     - with ``cor_valid``
     - j, global position of the error bit in component i (element {i, j}).
     - any
   * - ``cor_time``
     - out
     - 7D
     - with ``cor_valid``
     - Window cycle of the read of S_i.
     - any
   * - ``cor_credit``
     - in
     - D
     - I+3 or later
     - Pulse, one returned credit per lane and cycle, for a correction in
       ``cor_`` in cycle I. Pulses from ``ing_discard`` to the next
       ``ing_swap`` are ignored.
     -
   * - ``fold_valid``
     - in
     - F
     - n+3
     - A fold of a correction decided in cycle n, visible in the decoding set
       in n+4. Up to two per cycle, and a single fold uses port 0.
     -
   * - ``fold_component``
     - in
     - 6F
     - with ``fold_valid``
     - Local index (0 to 63) of the component to fold into.
     -
   * - ``fold_position``
     - in
     - 8F
     - with ``fold_valid``
     - Global index x. H(x) is XORed into that component's decoding syndrome.
     -
   * - ``flip_valid``
     - in
     - 1
     - n+3
     - A flip of the decoding bank for a correction decided in cycle n. The
       bank read is presented in n+3 and the write is stored at edge n+5. A
       flip to the word whose write is presented in n+3 joins that write
       instead and is stored at edge n+4.
     -
   * - ``flip_addr``
     - in
     - 7
     - with ``flip_valid``
     - Word (SRAM address) of the bit.
     -
   * - ``flip_bit``
     - in
     - 6
     - with ``flip_valid``
     - Data bit to invert, the position mod 64.
     -
   * - ``stat_nonzero``
     - out
     - 1
     - 263, held
     - Some decoding syndrome was nonzero in the capture cycle.
     - 0
   * - ``stat_zero``
     - out
     - 1
     - every cycle
     - For the state of two cycles before, a decoding set has been loaded
       since reset, all 64 decoding syndromes are zero, no decoder stage
       holds a read of a nonzero syndrome or a result with a correction still
       to send, no ``cor_`` register is valid, all lane credits are home, no
       credit pulse is in the input register, no fold or flip input is valid
       and no flip write is pending.
     - 0
   * - ``stat_passes``
     - out
     - 4
     - 263, held
     - Passes started by decoder 0 in the captured window.
     - 0
   * - ``stat_holds``
     - out
     - 8
     - 263, held
     - Cycles of the captured window in which any decoder was held for credit,
       saturating at 255.
     - 0


Crossbar partition
==================

``hpcd_xbar`` is instantiated once as ``u_xbar``. Each slice s has a group of
ports with the prefix ``s<s>_``, directions as seen from the crossbar, with
the packing of the slice's ports.

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 10 40 12

   * - port
     - dir
     - width
     - cycle
     - meaning
     - reset value
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     -
     - As at the slice.
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     -
     - Chains 0 to 3. ``scan_out`` is tied to 0 in the RTL.
     - 0
   * - ``ing_swap``
     - in
     - 1
     - 133
     - In the same cycle as the slices' ``ing_swap``. The window counter is 0
       in 134.
     -
   * - ``ing_flush``
     - in
     - 1
     - 257
     - No head is picked in 257. Lanes, lane input registers and winner
       registers are cleared at edge 258, without credit pulses. The
       decision made in 257 still completes. Histories, accept and output
       registers are not cleared.
     -
   * - ``s<s>_cor_valid``, ``s<s>_cor_component``, ``s<s>_cor_position``,
       ``s<s>_cor_time``
     - in
     - D, 8D, 8D, 7D
     - I+1
     - A correction in the slice's ``cor_`` register in cycle I is in the lane
       input register in I+1 and can be picked in that cycle.
     -
   * - ``s<s>_cor_credit``
     - out
     - D
     - X+1
     - One pulse for each correction that leaves the lane head in cycle X,
       picked by its bank or discarded as stale.
     - 0
   * - ``s<s>_fold_valid``, ``s<s>_fold_component``, ``s<s>_fold_position``
     - out
     - F, 6F, 8F
     - n+2
     - For a correction (x, y) accepted in cycle n, component x mod 64 with
       position y at the owner of x, and component y mod 64 with position x at
       the owner of y.
     - 0
   * - ``s<s>_flip_valid``, ``s<s>_flip_addr``, ``s<s>_flip_bit``
     - out
     - 1, 7, 6
     - n+2
     - For the same correction, the word and data bit of element {x, y}, at the
       slice that owns its bank.
     - 0
   * - ``stat_accepted``
     - out
     - 3
     - n+1
     - The number of corrections accepted in cycle n (0 to 4).
     - 0
   * - ``stat_busy``
     - out
     - 1
     - every cycle
     - For the state of the cycle before, some lane entry, winner, accept or
       output register is valid.
     - 0


Register ring
=============

The ring node executes a packet of exactly three valid bytes followed by an
idle cycle whose header arrives with hop count 0. The packet format and the
forwarding rules are in the specification's section on the register ring.
Registers that are not listed read as 0 and ignore writes, and so do the
unused bits of CONTROL and PASS_LIMIT.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 44 22

   * - address
     - name
     - access
     - content
     - reset (``ring_rst_n``)
   * - 0x00
     - CONTROL
     - rw
     - bit 0 decode enable, bit 1 early stop enable
     - 0x03
   * - 0x01
     - PASS_LIMIT
     - rw
     - bits 2:0 passes per decoder, 0 for no limit
     - 0x00
   * - 0x02
     - FRAMES low
     - ro
     - bits 7:0 of the copy, and bits 15:8 stored in the high byte's
       snapshot
     - 0
   * - 0x03
     - FRAMES high
     - ro
     - the snapshot of the last executed read of 0x02
     - 0
   * - 0x04, 0x05
     - UNCORRECTABLE low, high
     - ro
     - as FRAMES
     - 0
   * - 0x06, 0x07
     - CORRECTED low, high
     - ro
     - as FRAMES
     - 0
   * - 0x08
     - LAST_PASSES
     - ro
     - bits 3:0 passes started by slice 0's decoder 0 in the last decoded
       window
     - 0
   * - 0x09
     - LAST_HOLDS
     - ro
     - saturating sum of the four slices' hold cycles in that window
     - 0
   * - 0x0A
     - REVISION
     - ro
     - bits 7:4 the major and bits 3:0 the minor number of the release, 0x14
       in release 1.4
     - 0x14, constant
   * - 0x0B
     - STATUS
     - ro
     - bit 0 FLAGGED, set by a new uncorrectable count and cleared by the
       read that returns it, bits 7:1 read 0
     - 0x00

A read returns the value that the register holds while the node's input
register holds the packet's data byte. Its clear of FLAGGED and its load of a
high-byte snapshot take effect at the edge after the one that samples the data
byte, and only when that edge samples an idle cycle. A write takes effect at
the second edge after the one that samples the data byte, once that idle cycle
has confirmed the length. A longer run executes neither. The counters are the
ring node's copies, refreshed from the core at the capture of every slot that
runs to its boundary and once after a core reset. The rules for counting are
in the specification's section on counters. The ring node loads a copy at the
third ``ring_clk`` edge after the ``clk`` edge that sends it (the edge that
ends T0 + 266 for a capture, and the 22nd ``clk`` edge after ``rst_n`` rises
for the copy after a core reset), or one edge later when the first
synchronizer stage resolves late.

REVISION and STATUS exist from release 1.1. REVISION reads 0x11 in release
1.1, 0x12 in release 1.2, 0x13 in release 1.3 and 0x14 in release 1.4, and
release 1.4.1 keeps 0x14, since the register has no field for a third number.
In release 1.0 both addresses read 0, as unlisted registers do. Writes to
either are ignored and leave FLAGGED as it is.

FLAGGED is set at the edge that loads a copy whose UNCORRECTABLE count differs
from the count that the copy held and is not zero, so it changes at the same
edge as UNCORRECTABLE low. Several flagged frames between two copies set it
once. A read of STATUS returns FLAGGED and clears it at the edge after the one
that samples the data byte, when that edge samples the idle cycle. When a set
falls on that edge, the set wins and the next read returns the flag. This
happens to the read whose data byte is in the input register in the cycle
before the copy loads. A flag is therefore never lost, and all sets between
two reads are returned by the later one.

``ring_rst_n`` clears FLAGGED and the copy of the counters. The first copy
after a ring reset whose UNCORRECTABLE count is not zero therefore sets
FLAGGED, even if no frame has been flagged since. ``rst_n`` neither sets nor
clears FLAGGED. The zero count that the core sends after its reset sets
nothing, and the first flagged frame after the reset sets FLAGGED again,
because its count of 1 differs from the zero held. A core reset leaves the
copies as the last copy taken brought them until the zero copy that follows
``core_ready``. A copy on its way when ``rst_n`` falls can be lost, since a
reset clears the toggle behind which the copy crosses. A toggle cleared by a
reset loads nothing, and the held copy is never cleared, so no copy carries a
cleared or partly cleared count when ``rst_n`` is held low as the ``ring_clk``
row requires. The held data of both crossings has no reset, so at power-up
``rst_n`` and ``ring_rst_n`` are held low together, with ``clk`` and
``ring_clk`` running, for at least five ``ring_clk`` periods: both toggles are
then cleared and seen while both sides are in reset, and no held data is taken
before its first send. Note that UNCORRECTABLE wraps at 16 bits. A flagged
frame whose copy brings the count back to exactly 0 sets no flag.

A write to CONTROL or PASS_LIMIT reaches the core within four ``ring_clk``
periods (16 ns) of the edge that samples its data byte and takes effect at the
core's next slot start, for the window that opens 5 cycles later.

After a core reset the core uses the reset values of CONTROL and PASS_LIMIT
until the ring node resends the ring's values. ``core_ready`` rises at the 20th
``clk`` edge after ``rst_n`` rises. The ring node samples it at its first edge
after that and loads the held configuration three edges later, and the core
takes it at its third ``clk`` edge after the load. A slot whose first word is
sampled at that edge or later latches the ring's values. At 4.0 ns the resend
lands long before the first boundary. With a slower ring clock it can land
after it, and the first window after the reset then uses the reset values. The
resend crosses inside the top and puts no byte on ``ring_out_*``, which goes on
forwarding through a core reset.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - case
     - outcome
   * - Two corrections of one bit in one cycle, from two slices or two lanes
     - Both target the same bank. The arbiter picks one (round robin), and
       the other is judged in a later cycle. If the first is accepted, the
       second finds it in the history and is dropped. The bit flips once.
       Which one wins is free, since (i, j) and (j, i) make the same flip
       and the same two folds.
   * - One component read twice before its own fold lands
     - The second decode finds the same error. Its correction comes from the
       same lane after the first and is dropped, because the first was
       accepted after its read. If the first was dropped as stale, the
       second is judged on its own. The bit flips at most once.
   * - A late duplicate, older than the history
     - Its age is 30 or more, so it leaves its lane head as stale, or is
       dropped as stale in the winner register, and changes nothing. If it
       carried a real error, the component finds it again in its next pass.
   * - Corrections of different bits to one bank in one cycle
     - One is picked per cycle, in round-robin order, and the others wait in
       their lanes. Each is judged on its own, so the order is free, except
       that a long wait can make a correction stale. A stale head leaves its
       lane with its credit and takes no decision cycle of the bank.
   * - More than two folds for one slice among one cycle's decisions
     - Slots go to the banks in a priority that rotates each cycle. A winner
       without slots waits in its winner register and is judged again in
       the next cycle. The order is free, since folds are XORs.
   * - Two folds into one decoding syndrome in one cycle (two ports to one
       component)
     - Both are XORed in. The order is free, because XOR commutes.
   * - A fold and a read of one decoding syndrome in one cycle
     - The read returns the syndrome without that fold. A fold held by the
       input register in cycle n is visible to reads from cycle n+1.
   * - A row fold and a column fold into one loading syndrome in one cycle
     - Both are XORed in, in any order. Component w, for example, takes the
       row terms of word w and the column term of position w in the same
       cycle.
   * - Swap and restart at one edge
     - At edge 134 the decoding set takes the complete loading set of cycle
       133, and the loading set takes the fold of the next slot's word 0
       alone.
   * - Flips to one word in consecutive cycles
     - The later flip is merged into the earlier one's write, which inverts
       both bits. Two flips of one bit cancel. A flip two or more cycles
       later reads the stored result.
   * - Unload read and flip in one cycle
     - They use different banks (unloading and decoding) and do not
       interact.
   * - A new slot's writes and an old frame's unload on one bank
     - Each address is written at least one cycle after its old word was
       read (re-phase limit 257). Reads and writes of different addresses in
       one cycle are allowed.
   * - A newer slot's unload and an older unload
     - The older unload stops at the newer slot's first read, at offset d of
       the broken slot, and its remaining offsets carry no words.
   * - A credit pulse and a correction waiting for a credit in one cycle
     - The correction takes the returned credit in that cycle.
   * - A credit pulse between discard and swap
     - Ignored. Each lane has 4 credits from the swap edge on.
   * - ``ing_quiet``, ``ing_stop`` and the pass limit in one window
     - Reads end at the earliest of the three.
   * - A second ``in_sof`` in a slot
     - The slot is broken. The word starts a new slot when the re-phase rule
       allows, and otherwise stays in the running slot and leaves the next
       slot broken too.
   * - A ring read and a ring write of one register
     - Packets are serialized on the ring, so the outcome follows packet
       order. A read in a later packet returns the written value.
   * - A counter copy and a ring read of that counter in one cycle
     - The read returns the copy as it was before the update of that cycle.
   * - A set of FLAGGED and the clear of a read of STATUS at one edge
     - The set wins. The read returns FLAGGED as it was before, and the next
       read of STATUS returns 1.
   * - A read of a high byte without a read of its low byte
     - Returns the snapshot of the last executed low-byte read, 0 after a
       ring reset.
   * - A pass limit or control change in mid-frame
     - Takes effect at the next slot start, not inside a window.
   * - A ring write while the core is in reset
     - The ring register takes it. The core ignores the transfer and gets
       the value by the resend after its reset.
   * - ``in_valid`` or ``in_sof`` during a core reset
     - Ignored. No port accepts a transfer while the logic behind it is in
       reset.
   * - ``in_sof`` in the first cycle after a core reset
     - The first valid word after reset starts slot 0, with or without
       ``in_sof``. Without it the slot is broken.
   * - ``out_*`` during a core reset
     - 0, and 0 until the first word sampled after the reset leaves.
   * - ``ring_in_*`` during a ring reset
     - Ignored. A packet cut by the reset is a short run downstream and is
       not executed.
   * - A packet that starts in the first cycle after a ring reset
     - Executed, since the reset counts as the idle cycle before it.
