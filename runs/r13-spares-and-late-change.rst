Spare cells and the late change of the register ring
====================================================

Release 1.0 carried no spare cells, so any change after its base layers
would have needed new base layers. Run r13 put spare clusters into the
floorplan of every level (commit abb2678), rebuilt every level from the
unchanged RTL, and made the late change of the register ring on the routed
base top as a metal-only stage (commits 398ff65 to 1e8542b). The layouts
were built with ``make`` in ``build/``, and each level had a whole sign-off
run on them. The release run r14 then rebuilt everything from a clean
checkout.

Spare cells
-----------

The first trial placed the clusters, but repair then gave each tied pin a
low tie of its own (160 added at the crossbar)::

    [INFO RSZ-9912] Tie cells held too many pins or too much wire: added 160, moved 0, removed 0 buffers behind them.

The spare gates and their tie nets are now marked so that repair leaves
them alone. The spare flop is not marked, so that the stitching can put it
into a chain, and its scan input takes its own output until then. Split
rows beside the SRAMs and the row orientation needed two fixes of the
placement routine before the slice placed cleanly.

The floorplan check holds the spare count, mix and spread. On the placed
crossbar with cluster ``c3`` deleted from its DEF it failed::

    MISS  140 spare cells in 7 clusters, 160 in 8 planned (1.07% of 13030 cells)
    MISS  spare cluster c3 is missing

The structure check of the sign-off command reports no tied input and no
open output of the spares. An ``[[allow]]`` entry for them was tried on the
trial crossbar and failed as matching nothing::

    fail listed: 1 [[allow]] names that match no finding: constant_output spare_*

Cost of the spares
------------------

Sign-off figures of base 1.1 against release 1.0 (r10, the same layouts as
r11). Cells are the routed netlist's without taps and fill. Utilization is
the flow's final figure, and the starting utilization of the logic stayed
52.00% in the slice and 49.99% in the crossbar.

==================  ===================  ===================  ===================
figure              slice                crossbar             top
==================  ===================  ===================  ===================
spare cells         300 (1.01%)          160 (1.23%)          300 (1.85%)
spare area, core    0.33%                0.39%                0.05%
cells               32,039 to 32,241     14,279 to 14,325     19,387 to 20,809
utilization         56.4 to 56.7%        55.3 to 55.4%        78.0 to 78.2%
setup slack         +44.4 to +48.6 ps    +41.6 to +35.9 ps    +38.5 to +72.6 ps
hold slack          +13.6 to +7.3 ps     +9.7 to +8.8 ps      +12.5 to +8.1 ps
wire length         226,547 to 224,464   71,596 to 73,093     247,038 to 247,333
route violations    0                    0                    0
IR drop VDD, VSS    0.43, 0.39 to        0.17, 0.17 to        2.15, 1.99 to
                    0.42, 0.38%          0.16, 0.15%          2.16, 2.00%
power               39.83 to 39.98 mW    3.04 to 3.03 mW      179.5 to 180.6 mW
==================  ===================  ===================  ===================

The shares of spare cells are of the placed cells. The top has more than the
partitions because of the share of eight clusters around the ring node.
Building every level took 5.6 minutes against 4.5 minutes at commit ae0a283
on the same machine. The sign-off runs took 29 minutes for the slice and 19
for the crossbar side by side, and 47 minutes for the top, with other runs
sharing the machine.

Every check of the slice passed (SIGNOFF PASS, 29 checks). The crossbar
failed only its record check, on 2.1% more wire from the spares' tie nets::

    fail wire_length_um: 73093, recorded as 71596 (within 1.43e+03)

and the top failed its record check (cell area +4.2%, setup +34 ps) and, in
turn, its levels check on the crossbar's verdict. Its mutant check stayed
open at 25 of 30 under its pending row. Every other check passed, DRC and
LVS among them. The record is renewed in r14.

The late change
---------------

The change adds REVISION (0x0A) and STATUS (0x0B) to the register ring, as
the interface describes. The RTL, bench and documents change by
``eco/ring_registers.patch``, which make applies to a copy. The gates are
written in ``eco/ring_registers.gates`` on the pins of the base: 16 XOR2
compare the next and the present uncorrectable count of the ring's copy,
two trees of NAND2 and NOR2 find a change and a count that is not zero,
seventeen gates decode a read of 0x0A or 0x0B, a spare flop on ``ring_clk``
holds FLAGGED, and eight AO22 put REVISION or FLAGGED into the data byte at
the eight cut D pins of ``ring_out_data``. Each REVISION bit comes from a
tie cell of its own. ``scripts/eco_map.py`` maps each gate to the nearest
free spare of its kind and writes ``eco/ring_registers.map``.

From the ECO stage's log on the base of commit 398ff65::

    eco: 86 gates on spare cells, 8 cut pins, 152 nets rerouted, 0 route violations
    eco: new paths setup 148.4 ps, hold 67.5 ps; whole block setup 55.7 ps, hold 11.0 ps
    eco: spares left: NAND2x1 39 NOR2x1 36 AOI21x1 13 TIELOx1 24 INVx1 25 OAI21x1 14 BUFx2 15 TIEHIx1 13 SDFHx1 14 XOR2x1 14 AO22x1 7

The worst new setup path runs from ``counters_held`` in the core domain
through the copy's load mux and the compare into the STATUS flop, against
the 0.941 ns bound of the crossing. The stage took 15 seconds.

The changed top was then checked by parts with its own configuration,
``signoff/hpcd_top_eco.toml``, before the patch was complete for the bench:

==================================  =======  =========================================
check                               result   note
==================================  =======  =========================================
frozen                              pass     9 of 9 items, 0 changes each
equiv, rtl                          pass     against the changed RTL, scan held off
crossings, structure                pass     no new crossing, no listed item
routing, lvs, drc                   pass     0 violations, 7 of 7, 3 of 3
lock, design, bench, coverage       pass     99.9% of lines, 99.7% of branches
mutants                             25/30    the base top's draw and survivors
==================================  =======  =========================================

The frozen check kept base layers, placement, pins, pin order, outline,
clock tree and layers M8, M9 and V8, and gave these figures::

    cells_added 2, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 152

Both netlists list the same instances, as a comparison of the check's own
netlists of a trial layout showed. The two added cells are the high ties of REVISION bits 0 and 4, whose outputs had no
net in the base. The configuration's goals allow those two and no removed,
moved or resized cell.

The ECO stage changes no partition, and the changed top's runs read the
partitions' GDS and views of the base. Their sha256 are those of the base's
files, since they are the same files.

Mutant draw
-----------

The draw of the changed top is the base top's: the same 30 and 20 mutants.
Four of them (15, 23, 96 and 103 in the ring node and the crossing) are
reported at shifted line numbers because of the inserted lines, and all four
are caught in both. No mutant joins or leaves the draw, none lies in the new
logic, and the survivors are the base's five (8, 9, 10, 11 and 26). The new
logic is covered by the faults that the bench was seen to catch, listed in
the commit of the patch.

Not run
-------

The changed top's whole run was left to r14. No gate-level run of the bench
was made outside the sign-off command's own, and the high bits of the count
compare are exercised by no test, since test counts stay small.
