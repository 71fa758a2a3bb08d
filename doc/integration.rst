================================
Stralsund-HPCD integration notes
================================

Stralsund-HPCD is handed to chip integration as the routed hard macro
``hpcd_top``, the half-product-code decoder of one lane, built in ASAP7 for a
core clock ``clk`` of 1.15 GHz (0.8696 ns) from release 1.4. The same
layouts serve the nominal grade of releases 1.0 to 1.3, 1.0625 GHz
(0.941 ns), and every constraint file takes the core period from the
variable ``CORE_PERIOD`` (ps), 869.6 unless it is set. Its GDS contains the four slices
(``hpcd_slice``) and the fold crossbar (``hpcd_xbar``), which are hardened
partitions with layouts of their own. Their abstracts, timing views and port
budgets are handed over with the top, so that timing can be repeated flat
across both levels. The function, the ports and the registers are specified
in the Stralsund-HPCD specification and the Stralsund-HPCD interface.

Release 1.4.1 is signed off. What each level's sign-off runs have passed is
stated in the Status section of the project's README.


Outline and placement
=====================

The outline is 350.46 x 175.23 um, a 2:1 rectangle that is placed with its
long edge to the south (R0). The line-side DSP abuts the south edge, and the
host-side framer faces it across a channel. Signals route on M1 to M7 and the
power mesh takes M8 and M9, all over the whole outline, so chip wiring cannot
cross the macro. The bumps that feed the mesh are described under Power.

A strip 22.7 um high along the south edge holds the top's own logic, with
the ring node at its west end. The partitions stand above it in two columns
of slices, one on each side of the crossbar, with 12 um channels between
them (Stralsund-HPCD specification, section Floorplan). In the routed top of
run r23 the outline and the places below are unchanged, and the channels
measure 11.958 to 11.976 um between the columns and 12.000 um between the
rows.

.. list-table::
   :header-rows: 1

   * - instance
     - partition
     - size (um)
     - lower left corner (um)
     - orientation
   * - ``u_slice0``
     - ``hpcd_slice``
     - 141.5 x 69.1
     - 6.192, 22.656
     - R0
   * - ``u_slice1``
     - ``hpcd_slice``
     - 141.5 x 69.1
     - 6.192, 103.776
     - R0
   * - ``u_xbar``
     - ``hpcd_xbar``
     - 31.1 x 149.9
     - 159.648, 22.848
     - R0
   * - ``u_slice2``
     - ``hpcd_slice``
     - 141.5 x 69.1
     - 202.656, 103.776
     - MY
   * - ``u_slice3``
     - ``hpcd_slice``
     - 141.5 x 69.1
     - 202.656, 22.656
     - MY


Pins
====

Every signal pin is on the south or the west edge. The north and east edges
have none. The supply pins are the M9 straps of the mesh.

.. list-table::
   :header-rows: 1
   :widths: 18 46 8 28

   * - edge
     - ports
     - layer
     - centres along the edge (um)
   * - south, western half
     - ``in_valid``, ``in_sof``, ``in_data[0]`` to ``in_data[255]``, bits
       ascending west to east
     - M5
     - 1.404 to 174.876
   * - south, eastern half
     - ``out_valid``, ``out_sof``, ``out_uncorrectable``, ``out_data[0]`` to
       ``out_data[255]`` in the framer's order
     - M5
     - 175.548 to 349.068
   * - west, southern end
     - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``test_mode``,
       ``scan_en``, ``scan_in[24:0]``, ``scan_out[24:0]``, ``ring_in_*``,
       ``ring_out_*``
     - M4
     - 0.780 to 15.756

The pin-order file ``flow/hpcd_top.pins`` holds one line for each south pin
with its port, edge, layer and centre along the edge in um. The floorplan
places every south pin there, and the floorplan check holds the routed top to
the file. The neighbours' pins must follow the same order. No pin
specification of the framer was available, so ``out_data`` is taken as
ascending west to east. The west pins are placed by the floorplan within their
span, and their places are those of the GDS.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 22 18 14 32

   * - clock
     - pin (west edge)
     - functional period
     - shift period
     - clocks
   * - ``clk``
     - y = 9.324 um
     - 0.8696 ns (0.941 ns at the nominal grade)
     - 10 ns
     - the top's registers and all five partitions
   * - ``ring_clk``
     - y = 9.228 um
     - 4.0 ns
     - 10 ns
     - the ring node alone

The two clocks are asynchronous. ``ring_clk`` may run slower, up to 30 ns,
when every core reset holds ``rst_n`` low for at least three ring periods
(Stralsund-HPCD interface, section Top level). ``clk`` runs east
along the south strip to the die centre, where it branches to the partitions'
clock pins and the top's register groups. Each partition builds its own tree
from its pin, and the top's branches are matched to the partitions' insertion
delays (Stralsund-HPCD specification, section Clock trees).

Inside each slice, the read and write clocks of every SRAM pass a clock gate
of their own from release 1.3, enabled by that port's enable, with
``scan_en`` as the test enable (Stralsund-HPCD specification, section Scan
and clock gating). The gates lie inside the partition, so the slice's clock
pin, ports and views are used as before. In shift mode ``scan_en`` opens
them, and every SRAM clock runs in every cycle.

The insertion delays below were measured by flat timing with extracted
parasitics across both levels in run r23. Each arrival is midway between
early and late and counts from the top's clock pin, without source latency.

.. list-table::
   :header-rows: 1

   * - clock arrival
     - SS (ps)
     - FF (ps)
   * - ``clk`` at the top's registers
     - 425.1 to 454.2
     - 231.0 to 256.0
   * - ``clk`` at the partitions' clock pins
     - 216.1 to 232.2
     - 123.9 to 133.5
   * - ``clk`` at the slices' registers
     - 420.2 to 451.9
     - 232.5 to 256.2
   * - ``clk`` at the crossbar's registers
     - 439.6 to 456.9
     - 233.9 to 243.7
   * - ``clk`` at the SRAMs' clock pins, behind their gates
     - 353.9 to 463.2
     - 196.4 to 260.0
   * - ``ring_clk`` at the ring node's registers
     - 114.2 to 116.8
     - 59.6 to 61.4

On the paths that cross a partition pin, the capture arrival less the launch
arrival lay between −24.4 and +24.1 ps at SS and between −14.1 and +20.4 ps
at FF. Between the top's registers and a partition's it was at most 24.4 ps
at SS and 20.4 ps at FF.

The budgets of ``in_*`` and ``out_*`` count from the mean clock arrival at
the top's registers. They assume that the DSP's launching registers and the
framer's capturing registers are clocked at that arrival, which lay 425 to
454 ps after the macro's ``clk`` pin at SS in run r23.


Resets
======

``rst_n`` resets the core (the top's ``clk`` logic and all five partitions)
and ``ring_rst_n`` resets the ring node. Both are active low, asserted
asynchronously and released synchronously, each through two flops with
asynchronous clear and a two-flop synchronizer in its own clock domain. In
``test_mode`` both ports drive the resets directly, around the
synchronizers.

.. list-table::
   :header-rows: 1

   * - reset
     - logic in reset from
     - inputs first sampled at
   * - ``rst_n``
     - the fourth ``clk`` edge after the fall
     - ``in_*`` at the sixth ``clk`` edge after the rise, or the seventh
       when the first synchronizer stage resolves late
   * - ``ring_rst_n``
     - the third ``ring_clk`` edge after the fall
     - ``ring_in_*`` at the fifth ``ring_clk`` edge after the rise

The five partitions enter and leave reset together, one cycle after the top's
units. No port accepts a transfer while the logic behind it is in reset. A
reset of one domain clears only that domain and drops its traffic in flight
(Stralsund-HPCD specification, section Resets).

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reset alone
     - effect
   * - ``rst_n``
     - Words and corrections in flight are lost and do not leave. ``out_*``
       are 0 until the first word sampled after the reset leaves. Counters
       restart from 0. The core uses the reset values of CONTROL and
       PASS_LIMIT until the ring node resends the ring's values, which it
       does after ``core_ready`` rises at the 20th ``clk`` edge after
       ``rst_n`` rises. The ring keeps its registers and goes on forwarding
       bytes, and its counter copies keep the last count taken until the
       zero copy that follows ``core_ready``.
   * - ``ring_rst_n``
     - CONTROL and PASS_LIMIT return to 0x03 and 0x00 and are sent to the
       core, which uses them from its next slot start. The counter copies
       read 0 until the next copy from the core. Bytes in the ring node's
       two registers are lost. Frames are not disturbed.
   * - power-up
     - ``rst_n`` and ``ring_rst_n`` low together, with ``clk`` and
       ``ring_clk`` running, for at least five ``ring_clk`` periods, since
       the held data of the crossings has no reset (interface, Register
       ring).


Scan
====

The design has full scan with SDFH flops and no lockup latches, and no chain
mixes clocks. Clock gates take ``scan_en`` as their test enable, the SRAM
port gates of release 1.3 among them, so that in shift mode every SRAM clock
runs in every cycle and the SRAMs' contents are undefined after a scan load.
In shift mode ``scan_en`` and ``test_mode`` are held at 1 and both clocks run
at 100 MHz. The longest chain has 996 flops, so a full load takes 9.96 us.

.. list-table::
   :header-rows: 1

   * - ``scan_in``, ``scan_out`` bits
     - chains
     - clock
     - flops a chain
     - ``scan_out`` inverted
   * - 4s (0, 4, 8, 12)
     - slice s, chain 0
     - ``clk``
     - 940
     - no
   * - 4s+c, c = 1 to 3
     - slice s, chains 1 to 3
     - ``clk``
     - 941
     - yes
   * - 16 to 19
     - crossbar, chains 0 to 3
     - ``clk``
     - 861
     - yes
   * - 20, 22
     - top
     - ``clk``
     - 995, 996
     - yes
   * - 21, 23
     - top
     - ``clk``
     - 995, 994
     - no
   * - 24
     - top, ring node
     - ``ring_clk``
     - 149
     - no

The lengths and inversions were traced by ``scripts/scan_chains.py`` in the
routed netlists of release 1.4.1 (run r23), whose top holds the reset copies in
its clk chains. The shift simulation through every chain (``make own-scan``)
passed on these layouts, at every level.


Power
=====

The macro has one supply, VDD and VSS. Its grid is fed from above, at the
chip's micro-bumps, through the M9 straps of a mesh of M8 and M9. M7 straps
run north over the whole die and take each partition's current from its M6
straps through via arrays at every crossing. Straps of each rail alternate,
so a strap of every rail repeats at the pitch below.

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pitch (um)
     - where
   * - M8, M9
     - 1.6
     - 5.4
     - the whole top, M9 being the supply pins
   * - M7
     - 0.544
     - 5.4
     - the whole top
   * - M5, M6
     - 0.12, 0.288
     - 5.4
     - the south strip and the channels
   * - M6
     - 0.288
     - 5.4
     - each partition, as its supply pins
   * - M5
     - 0.12
     - 2.7 in a slice, 5.4 in the crossbar
     - each partition
   * - M5
     - 0.12
     - 1.08
     - over each SRAM, from its M4 rails
   * - M1, M2
     - 0.018
     - rows
     - standard cell rails

The bumps stand on a 43.2 um grid of 8 columns and 4 rows, 16 for each rail
in a checkerboard, with a VDD bump at the south-west corner centred at
(22.68, 22.81) um. Each pad is 16 um across and centred 1.35 um east of a VDD
M9 strap, so it covers three M9 straps of its rail. The static IR analysis
feeds each of them at points 2 um apart along the pad. These feed points stand
in ``signoff/hpcd_top.power.toml``, which ``scripts/bump_map.py`` writes from
the bump grid and the top's grid settings (``make bump-map``), and
``make check-bump-map`` compares it with a fresh copy.

Static IR drop is limited to 3% of each rail. The drops of the two levels
add, so the limit is shared out as 2.25% for the top and 0.75% for each
partition, with each SRAM taken at 4 mW.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - VDD
     - VSS
     - run
   * - slice
     - 0.75%
     - 0.20%
     - 0.21%
     - r23
   * - crossbar
     - 0.75%
     - 0.19%
     - 0.17%
     - r23
   * - top
     - 2.25%
     - 1.56%
     - 1.50%
     - r23

The drops were taken at the workload's power at 0.8696 ns. The sum over the
two levels is 1.77% on VDD and 1.71% on VSS. The top's
worst drop lies at a slice's single load point, where the sign-off command
draws the slice's whole current. The sign-off power check ran the
testbench's workload at 0.8696 ns in functional mode and reported it at TT,
with each SRAM taken at 4 mW on top of what its typical view states, so the
figures below are estimates. ``make power-nominal`` ran the same check on
the workload at 0.941 ns. The top counts each partition at the power of its
own run.

.. list-table::
   :header-rows: 1

   * - level
     - release 1.4 target
     - release 1.4.1 (r23)
     - at 0.941 ns (r23)
     - release 1.3 (r17)
   * - block (``hpcd_top``)
     - 146.1 mW
     - 138.26 mW
     - 131.71 mW
     - 132.54 mW
   * - top cells alone
     -
     - 18.68 mW
     - 17.30 mW
     - 17.87 mW
   * - slice, each
     - 31.39 mW
     - 29.09 mW
     - 27.86 mW
     - 27.91 mW
   * - crossbar
     - 3.32 mW
     - 3.22 mW
     - 2.98 mW
     - 3.01 mW

The run of the top at 0.941 ns counted each partition at its power at
0.8696 ns and gave 136.88 mW, so the block's figure at 0.941 ns in the table
is the sum of the top's cells and the partitions' own runs at that period.
The three SRAMs of a slice take 17.81 mW of its power at
0.8696 ns and 17.41 mW at 0.941 ns, 12 mW of it the fixed figure of the
analysis, against 29.61 mW in release 1.2 (Stralsund-HPCD specification,
section Power). The run record Power of release 1.4 gives every unit, and
that of release 1.4.1 the changes of the top's units.


Timing
======

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``ring_clk``
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - 0.8696 ns (0.941 ns)
     - 4.0 ns
     - 0
     - 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1
     - 1

Setup is timed at SS (0.63 V, 100 C) and hold at FF, with propagated clocks,
5% early and late derates on cells and nets, and an uncertainty of 28 ps for
setup and 8 ps for hold. Inputs are driven by a BUFx4_ASAP7_75t_R, and
outputs are loaded with 4 fF (``out_*`` with 8 fF).

Every word leaves exactly 270 cycles after it arrived. The out register holds
the word sampled at edge k in cycle 269+k. A frame of 128 words enters and
one leaves every 128 cycles (Stralsund-HPCD interface, section Top level).

Port budgets
------------

Port budgets count from the mean clock arrival at the registers of the level
that the port belongs to.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - delay (ns)
     - period (ns)
   * - ``in_*``
     - ``clk``
     - 0.376 in
     - 0.8696
   * - ``out_*``
     - ``clk``
     - 0.424 out
     - 0.8696
   * - ``ring_*``
     - ``ring_clk``
     - 1.8 in, out
     - 4.0
   * - ``scan_in``, ``scan_out`` in ``func``
     - as the data ports of their clock
     - 0.376 in, 0.424 out, or 1.8 for chain 24
     -
   * - partition inputs
     - ``clk``
     - 0.56 in
     - 0.8696
   * - partition outputs
     - ``clk``
     - 0.6 out, the slice's ``egr_*`` 0.7 out
     - 0.8696
   * - all ports in ``shift``
     - both
     - 2.5 in, out
     - 10.0

At 0.8696 ns a partition input keeps 0.8696 − 0.56 − 0.028 = 0.282 ns inside
its partition, an output 0.242 ns and the slice's ``egr_*`` 0.142 ns, and
0.318 ns are left for the top's wire between two partition pins
(Stralsund-HPCD specification, section Port budgets). The budgets are the
same at the nominal grade, where every partition keeps 71.4 ps more.
The ``in_*``, ``out_*`` and ``ring_*`` budgets are absolute and do not
follow the period. Flat timing
(``flow/flat_timing.tcl``) reads every level's netlist and parasitics
together, takes each partition's groups of ports from the partition's own
constraints, and measures at each pin how much of its budget the top leaves.
A late margin is counted against the input or output delay, and an early
margin against the arrival of the partition's registers (plus the hold
uncertainty at an output). A negative margin in any group fails the session.
The table gives the worst of the four slices for each slice group. In
``shift`` every budget is 2.5 ns of 10 ns, and the late margins exceed 2 ns
while the early margins are those of ``func``.

.. list-table:: Port groups in ``func``, margins late / early (ps)
   :header-rows: 1
   :widths: 10 36 6 9 9 15 15

   * - partition
     - group
     - dir
     - delay (ps)
     - inside (ps)
     - SS
     - FF
   * - slice
     - ``rst_n``
     - in
     - 560
     - 282
     - +282.1 / +60.2
     - +440.8 / +15.7
   * - slice
     - ``ing_*``
     - in
     - 560
     - 282
     - +128.5 / +61.3
     - +363.8 / +16.2
   * - slice
     - ``cor_credit*``
     - in
     - 560
     - 282
     - +340.4 / +72.0
     - +459.7 / +23.8
   * - slice
     - ``fold_* flip_*``
     - in
     - 560
     - 282
     - +233.5 / +54.5
     - +411.5 / +18.1
   * - slice
     - ``egr_*``
     - out
     - 700
     - 142
     - +6.2 / +21.4
     - +70.1 / +8.5
   * - slice
     - ``cor_valid* cor_component* cor_position* cor_time*``
     - out
     - 600
     - 242
     - +74.8 / +29.5
     - +157.1 / +12.3
   * - slice
     - ``stat_*``
     - out
     - 600
     - 242
     - +82.4 / +30.9
     - +159.3 / +14.9
   * - crossbar
     - ``rst_n ing_swap ing_flush``
     - in
     - 560
     - 282
     - +384.8 / +58.0
     - +476.3 / +28.2
   * - crossbar
     - ``s*_cor_valid* s*_cor_component* s*_cor_position* s*_cor_time*``
     - in
     - 560
     - 282
     - +331.6 / +43.6
     - +434.7 / +31.4
   * - crossbar
     - ``s*_cor_credit*``
     - out
     - 600
     - 242
     - +95.9 / +35.5
     - +169.9 / +14.4
   * - crossbar
     - ``s*_fold_* s*_flip_*``
     - out
     - 600
     - 242
     - +78.7 / +22.6
     - +159.0 / +8.1
   * - crossbar
     - ``stat_*``
     - out
     - 600
     - 242
     - +92.5 / +40.6
     - +171.0 / +17.5

These margins come from flat timing at 0.8696 ns on the final layouts of run
r23, which gave the same figures on the build and on the hand-off folder
alone (``make handoff-flat``): setup slack +31.4 ps, hold slack +11.4 ps
and a worst port margin of +6.2 ps. At the nominal grade the hand-off
folder gave setup slack +102.8 ps, hold slack +11.4 ps and a worst port
margin of +8.1 ps. The ``clk`` pins,
``scan_en``, ``scan_in``, ``scan_out`` and the static ``slice_id`` hold no
budget, because they are not registered at the pin or are bounded by an
exception. Flat timing covers their paths whole.

Timing exceptions
-----------------

Every exception of the constraints is listed here with the reason that the
constraints give.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - level
     - exception
     - reason
   * - every level
     - ``scan_en`` held at 0 in ``func`` and at 1 in ``shift``
     - Functional mode holds ``scan_en`` low, so the flops take their data
       inputs. Shift mode holds it high, as the tester does while it shifts
       the chains.
   * - top
     - ``test_mode`` held at 0 in ``func`` and at 1 in ``shift``
     - Functional mode takes both resets through their synchronizers. Test
       mode passes both reset ports straight to the logic.
   * - top
     - paths between ``clk`` and ``ring_clk`` bounded to one core period
       (0.8696 ns) without clock latency, with no hold check
     - Configuration and counters cross as held data behind a toggle that
       passes two synchronizer flops, so a crossing path only has to settle
       within one core period.
   * - top, ``func``
     - paths from ``rst_n`` and ``ring_rst_n`` bounded to one core period
       (0.8696 ns) and 4.0 ns without clock latency, with no hold check,
       their input delays taken at the clock edge
     - Both resets assert asynchronously at their synchronizers and are
       released through two flops, so the paths need only a bound of one
       period of their clock and have no removal requirement.
   * - top, ``func``
     - no setup check from ``scan_in``, hold kept
     - With ``scan_en`` held at 0 every flop takes its data input, so
       nothing launched at a scan input is captured in this mode, which the
       equivalence proofs with ``scan_en`` at 0 show.
   * - slice
     - paths from ``slice_id`` bounded to one core period (0.8696 ns)
       without clock latency, with no hold check
     - ``slice_id`` is tied at the top and never changes while the clock
       runs, so it has no port budget.
   * - slice, flat timing
     - 10% early and late derates on the SRAM's cell delays
     - The SRAM has a typical view only, so its delays take twice the
       margin of the cells.


Spare cells
===========

From release 1.1 on, every level holds spare cells for changes made in metal
alone: 300 in each slice, 160 in the crossbar and 300 in the top, in clusters
of 20 on a regular grid over each level's logic (Stralsund-HPCD
specification, section Spare cells). Each cluster has four two-input NAND and
NOR gates, two inverters, an AOI21, an OAI21, an AO22 that serves as a
two-input mux, two XOR2, a buffer, a high tie, a scan flop without reset and
a low tie in each of its two rows. The spares are fixed cells named
``spare_CLUSTER_CELL_INDEX``, their inputs are tied low, their outputs are
open, and each spare flop is on its domain's clock tree and in a scan chain.
The top's eight clusters around the ring node, ``spare_r0`` to ``spare_r7``,
have their flops on ``ring_clk``, and every other cluster's flops are on
``clk``.

Release 1.1 made such a change: it added the REVISION and STATUS registers
of the register ring (Stralsund-HPCD interface, section Registers) on 86
spare cells of the routed top. From release 1.2 these registers are built
from the RTL as ordinary logic, and every spare cell is free again.

Each REVISION bit comes from a tie cell of its own,
``u_ring_node.u_revision.g_bit[N].g_high.u_cell`` (TIEHIx1) or
``g_low.u_cell`` (TIELOx1) for bit N. The layout keeps the eight cells and
their nets as synthesized, so a later release number is set in metal by
moving the loads of a bit's net to a tie of the other kind, such as the high
tie or a low tie of the nearest spare cluster.


Hand-off views
==============

``make handoff`` builds every level to GDS and the partitions' views where
their inputs have changed (the targets of ``make all`` and
``make views-LEVEL``) and then copies the results into one folder,
``build/handoff`` unless ``HANDOFF_OUT`` names another. ``make handoff-copy``
copies a finished build without building anything and fails on any missing
file. Both run ``scripts/handoff.py``, which also writes ``MANIFEST.txt`` with
the path, size and sha256 of every file.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - content
   * - ``hpcd_top/hpcd_top.gds``
     - the top's layout, with the partitions' layouts merged in
   * - ``LEVEL/LEVEL.v``, ``LEVEL/LEVEL.spef``
     - every level's routed netlist and parasitics
   * - ``LEVEL/LEVEL_func.sdc``, ``LEVEL/LEVEL_shift.sdc``
     - every level's constraints in each mode, the partitions' being their
       port budgets
   * - ``PARTITION/PARTITION.lef``
     - the partition's abstract, with its pins as routed and every used
       layer blocked over its outline
   * - ``PARTITION/PARTITION_CORNER.lib``
     - the partition's timing view at the slow, typical and fast corners
   * - ``bus_plan_tables.rst``
     - the bus plan's tables (Stralsund-HPCD bus plan, section Tables)

The constraints of a mode are the level's committed constraints behind lines
that select the mode and set its variables, as the level's sign-off
configuration names them, and propagate the clocks. In functional mode they
set ``CORE_PERIOD`` to 869.6 unless the environment already holds it. They
source the sign-off command's SDC helpers for the mean clock arrival, so
reading them needs that command installed. The timing views were written from
each partition's routed layout and parasitics, one corner in each session,
with the functional constraints less their driving cells, because the parent
level drives the pins with its own cells.

``make handoff-flat`` runs flat timing on such a folder alone, with the
platform's cell libraries, in both modes at SS and FF, and passes only when
all four sessions pass. ``HANDOFF_FLAT_OUT`` names the folder of its reports.

The constraints carry both speed grades. They read the core period in ps
from the environment variable ``CORE_PERIOD`` and take 869.6 when it is not
set, and the one-period bounds of the exceptions follow it. The partitions'
timing views do not depend on the period. ``CORE_PERIOD=941 make
handoff-flat`` times the hand-off folder at the nominal grade.


Estimates and open items
========================

The SRAM ``fakeregfile_128x64`` has a typical view only, which is used at
every corner with doubled derates, so every timing and power figure that
involves it is an estimate. It has no layout, so its cells are empty in the
GDS and must be filled in by the chip's SRAM.

The hand-off holds no abstract or timing view of ``hpcd_top`` itself. The
chip times it flat from the netlists and parasitics of the three levels.

Release 1.4.1 is the layouts of commit 156aaa9, built from a clean checkout at
0.8696 ns in run r23, and its hand-off folder was written from that build by
``make handoff-copy``. It mends faults of release 1.4. A hop-0 read run longer
than three bytes no longer clears FLAGGED or loads a high-byte snapshot. A
reset clears only the toggle of a crossing and never its held data, and the
receiver takes held data only when the synchronized toggle changes to the
toggle value of its send, so a core reset leaves the ring node's counter
copies at the last count taken and sets no flag. With ``ring_clk`` slower than
4.0 ns every core reset holds ``rst_n`` low for at least three ring periods,
and at power-up both resets are low together with both clocks running
(Resets). The hand-off constraints set ``CORE_PERIOD`` to 869.6 ps unless the
environment gives it, where release 1.4's set an unexpanded placeholder in a
variable that they never read. Only the top was laid out again. The slice and
the crossbar were built from release 1.4's inputs, with layouts, netlists and
parasitics equal to the byte to a build at tag ``v1.4`` and the sign-off
figures of r21. The outline and every pin are unchanged, and REVISION still
reads 0x14. ``make handoff-flat`` on the folder alone passed in both modes at
SS and FF, at 0.8696 ns with setup +31.4 ps, hold +11.4 ps and a worst port
budget margin of +6.2 ps, and at 0.941 ns with setup +102.8 ps, hold +11.4 ps
and +8.1 ps. Release 1.4.1 is signed off: the sign-off command gave ``SIGNOFF
PASS`` at every level in ``make signoff`` and at the release bars, the top's
mutant check among them, since the bench now catches the survivor of the
configuration's synchronizer. Figures in these notes that name run r23 were
measured on release 1.4.1.

Release 1.4 is the layouts of commit 0894732, built from a clean checkout at
0.8696 ns in run r21, and its hand-off folder was written from that build by
``make handoff-copy``. ``make handoff-flat`` on that folder alone passed in
both modes at SS and FF, at 0.8696 ns with setup +27.6 ps, hold +11.4 ps
and a worst port budget margin of +3.6 ps, and at 0.941 ns with setup
+99.0 ps, hold +11.4 ps and +8.4 ps. Release 1.4 is not signed
off, for the same reason as releases 1.2 and 1.3: the top's mutant check is
open at 25 of 30 caught, with an own check standing in. Every other check of
the sign-off command and every own check passes, and the slice and the
crossbar pass the release bars.

Release 1.4 runs the core at 1.15 GHz with the new port budgets, times no
setup from ``scan_in`` in functional mode, copies the top's reset by load
group and takes ``in_data`` into the input register in every cycle. The top
repairs hold to 16 ps, and REVISION reads 0x14. The slice and crossbar RTL
are those of release 1.3, and every level was laid out again within release
1.3's outlines, the crossbar with a clock tree built without timing-driven
buffers. Every pin of the top is at its place of release 1.3, so the macro
can replace release 1.3's. Figures in these notes that name run r21 were
measured on release 1.4.

Release 1.3 is the layouts of commit 9281d8e, built from a clean checkout in
run r17, and its hand-off folder was written from that build by
``make handoff``. ``make handoff-flat`` on that folder alone passed in both
modes at SS and FF, with setup +25.7 ps, hold +10.2 ps and a worst port
budget margin of +9.0 ps. Release 1.3 is not signed off, for the same reason
as release 1.2: the top's mutant check is open at 25 of 30 caught, with an
own check standing in. Every other check of the sign-off command and every
own check passes, and the slice and the crossbar pass the release bars. Its
crossbar is that of release 1.2 to the byte. The slice gates its SRAM port
clocks and has a new layout, whose outline is 141.48 x 69.12 um against
141.64 x 69.39 um in release 1.2, with the pins on the same edges in the
same order. The top was laid out again around it. Figures in these notes
that name run r17 were measured on release 1.3.

Release 1.2 is the layouts of commit 0c6aaa0, built from a clean checkout in
run r15, and its hand-off folder was written from that build by
``make handoff``. ``make handoff-flat`` on that folder alone passed in both
modes at SS and FF, with setup +25.7 ps, hold +10.2 ps and a worst port
budget margin of +7.9 ps. Release 1.2 is not signed off: the top's mutant
check is open at 25 of 30 caught (26 needed), because the sign-off command
cannot decide the five survivors, and an own check stands in for them.
Every other check of the sign-off command and every own check passes, and
the slice and the crossbar pass the release bars. Its slice and crossbar
are those of release 1.1 to the byte. Figures in these notes that name run
r10 or r11 were measured on release 1.0, and the figures of release 1.2 are
in the records of run r15.

Release 1.1 is commit 1e8542b (tag ``v1.1``), built and handed off by run
r14 with the changed top of its late change. REVISION reads 0x11 there.
Release 1.0 is commit f26cceb (tag ``v1.0``), built and handed off by run
r11. It has no spare cells and reads 0 at the addresses of REVISION and
STATUS.
