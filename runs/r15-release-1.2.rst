Base and release 1.2
====================

Release 1.1 carried REVISION and STATUS as a metal-only change of the
routed top, with their RTL kept as a patch. Release 1.2 folds that patch
into ``rtl/`` and ``tb/`` (commit 681fcf1) and builds a new base from it.
Nothing else in the design changed. Run r15 built and judged it from a
clean checkout of commit 0c6aaa0, with ``build/`` a link to a new, empty
folder, by::

    make -j2 signoff SIGNOFF_FLAGS=--record
    signoff run -j 4 --release signoff/LEVEL.toml --out build/release/LEVEL
    make handoff
    make handoff-flat

The release runs of the slice and the crossbar went side by side, then the
top's. The power and timing baselines of release 1.2 were written from the
same build (``runs/r15-power-baseline.rst``, ``runs/r15-timing-baseline.rst``).

The fold
--------

The patch applied to ``rtl/`` and ``tb/`` as it stood. REVISION now reads
0x12. The number stands once, in ``hpcd_ring_node``, and each bit comes from
a tie cell of its own in ``hpcd_tie_cells``, which synthesis keeps and whose
nets feed the read logic. The bench takes the number from ``+revision`` in
each level's list of runs. With ``+revision=13`` and ``+revision=11`` the
config run failed::

    MISS at edge 7861 (7397.300 ns): REVISION: register a reads 12, expected 13

and without the argument every run fails at its start. The first layout of
the folded top lost three of the eight tie cells in placement repair::

    [INFO RSZ-9910] Removed 3 tie cells whose loads a neighbour serves.

so bits 3, 5 and 6 shared a neighbouring tie and could no longer be re-tied
alone. The top's floorplan now marks the eight cells and their nets
do-not-touch, as it does for the spares' ties, and stops unless it finds
eight (commit 4d52856). All eight reach the routed top.

A new bench run, ``uncorrectable_count``, sends 256 broken slots, resets the
ring domain alone with the count at 256 and expects the next copy to set
FLAGGED (35,674 cycles, about 3 s). With the count compare cut to bits 23:16,
or with bit 24 left out of it, in a scratch copy of the RTL, that run failed
and the other eleven passed::

    MISS at edge 33935 (31931.300 ns): first copy after a ring reset at a count of 256: STATUS reads 0, expected 1

Count bits 9 to 15 are still reached by no run, because count bit k needs
2^k flagged slots of 128 cycles and bits 12 to 15 alone would take more
than 45 s of the bench's 40 s budget.

The first try of r15, at commit 413bbfc, stopped in the partitions' runs.
Their benches drive the top's bench through the whole design, and their
run lists had no ``+revision``::

    error run: run test=workload of hpcd_tb does not pass: BENCH FAIL, after: MISS at edge 6086 (5727.300 ns): ring edge 1432: ring_out_data 12, expected ff

Commit 0c6aaa0 gives them the number and the tie cells' models, and the run
was started again from a new clone.

Verdicts
--------

::

    hpcd_slice  SIGNOFF PASS hpcd_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    hpcd_xbar   SIGNOFF PASS hpcd_xbar: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    hpcd_top    SIGNOFF OPEN hpcd_top (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults, record
    PASS own checks
    PASS static IR drop: partition and hpcd_top within 3% on every rail

The lock check had nothing to judge in the clone, which has no locked copy
beside it. ``signoff lock`` in the work tree passed. The record check wrote
the figures into ``runs/signoff.csv`` instead of comparing them. At the
release bars:

::

    hpcd_slice  SIGNOFF PASS hpcd_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    hpcd_xbar   SIGNOFF PASS hpcd_xbar: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    hpcd_top    SIGNOFF FAIL hpcd_top (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, faults
    FAIL  mutants      1 of 2 items passed, 1968 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

Both partitions pass at the release bars, their record checks among them.
The top fails them on its mutant check alone, because a release allows no
open item. Release 1.2 is therefore **not signed off**. It is made from this
build, which meets every other check and every own check.

Base 1.2 against release 1.1
----------------------------

The slice's and the crossbar's RTL, constraints, scripts and settings did
not change, so their netlists, layouts, GDS and views are those of r14 to
the byte::

    3ef8f6d8ed31...  hpcd_slice/synth.v      1f22d55913c5...  hpcd_slice/final.def
    3e87c418483f...  hpcd_xbar/synth.v       9f409b59c3ab...  hpcd_xbar/final.def
    fbb1d956f94d...  hpcd_slice/final.gds    f51c1c20bb98...  hpcd_slice/views/hpcd_slice_slow.lib

Their power moved by 0.2% and 0.6% because the bench's ring traffic now
reads REVISION and STATUS, whose values changed. Setup, hold, IR drop, wire
length and every other figure are r14's.

The top against release 1.1's base top and changed top (r14). Cells are the
routed netlist's without taps and fill, and the spares are the top's.

==================  ==============  ==============  ==============
figure              top 1.2 (r15)   base top 1.1    changed top 1.1
==================  ==============  ==============  ==============
setup slack         +99.0 ps        +72.6 ps        +73.5 ps
hold slack          +11.5 ps        +8.1 ps         +6.9 ps
cells               20,166          20,809          20,809
synthesized cells   9,684           9,557           9,661
cell area           2,962.2 um2     3,010.5 um2     3,010.5 um2
utilization         78.1%           78.2%           78.2%
spare cells free    300             300             214
wire length         246,833 um      247,333 um      249,783 um
IR drop VDD, VSS    2.16, 2.00%     2.16, 2.00%     2.16, 2.00%
IR sum VDD, VSS     2.58, 2.37%     2.58, 2.38%     2.58, 2.38%
power               179.92 mW       180.63 mW       180.51 mW
==================  ==============  ==============  ==============

The top's synthesized netlist grew by 127 cells, the STATUS flop, its
compare and read logic and the eight ties among them. The routed top has
643 fewer cells than the base top of release 1.1: the clock tree has 162
leaf buffers against 218, and hold repair added 1,803 buffers against 2,337
and 4,564 repair buffers against 4,882. The placement of the top's
registers moved with the new netlist and the tree builder clustered them
differently, which also left the egress returns with 2,208 repeaters
against 2,931 (bus plan tables). The cause of the smaller tree was not
analysed further. Setup rose by 26.4 ps and hold by 3.4 ps. The worst setup
path is now ``in_valid`` into the ingress word register (timing baseline),
where r14's was the egress reset.

The new registers are timed as base logic in both modes at both corners.
The STATUS flop's worst setup path comes from ``counters_held`` under the
crossing's bound of one core period, with +543.2 ps at SS, and its worst
hold is +67.9 ps at FF, the same in ``func`` and ``shift``
(``timing/MODE/CORNER/sta.tsv``). REVISION's ties feed the ring node's read
logic on ``ring_clk``.

The whole ``make signoff`` took 74 minutes against r14's 118: 4.4 for the
build of every level, 27 for the partitions' runs side by side (the
crossbar's 17) and 43 for the top's, with the own checks beside it. r14 ran
a second top. The release runs took 49 minutes: 16 for the partitions side by side and
33 for the top.

Mutants before and after the fold
---------------------------------

The top's mutant check was run alone at commit 96ced70 (release 1.1) and
at commit 13b46c2 (the folded RTL, before the new bench run) with the
sign-off command's version 1.6d, and again in r15's whole run. All three
drew the same 30 and 20 mutants at the same places, the ring node's line
numbers shifted by the inserted lines, and all caught 25 of 30 and 16 of 20
with the same survivors 8, 9, 10, 11 and 26, none of which lies in the
ring node or the crossing. The proof of each survivor still ran under
``prlimit --cpu=20`` and left an empty log::

    prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof8.blif; strash; miter proof.aig; ...'

so the row of ``signoff/pending`` keeps its ``tool:`` reason, with r15
named in it, and ``make own-survivors`` passed as the stand-in::

    PASS survivors: 5 applied once, every bench run passes on each copy; proofs in their scopes: 5 proved

Own checks, hand-off and pictures
---------------------------------

Every own check passed in the run::

    PASS bus bench: ingress 4, egress 5, corrections 7 cycles
    PASS scan shift: hpcd_slice hpcd_xbar hpcd_top
    PASS SLVT share: every level and all levels at most 32% of cells
    PASS flat timing func slow: setup +25.7 ps, hold +29.2 ps, worst port margin +25.2 ps
    PASS flat timing func fast: setup +253.6 ps, hold +10.2 ps, worst port margin +7.9 ps

The ring chain has 148 flops with the STATUS flop, as the specification's
table now says. The SLVT share is 1.2%, 3.8% and 6.7% by level and 2.1% in
all (163,455 cells).

``make handoff`` wrote 22 files and a manifest (219.4 MB), with the top's
GDS of sha256 a1659b9dd188..., and ``make handoff-flat`` on that folder
alone passed in both modes at SS and FF::

    PASS flat timing func slow: setup +25.7 ps, hold +29.2 ps, worst port margin +25.2 ps
    PASS flat timing func fast: setup +253.6 ps, hold +10.2 ps, worst port margin +7.9 ps
    PASS flat timing shift slow: setup +541.0 ps, hold +29.2 ps, worst port margin +25.2 ps
    PASS flat timing shift fast: setup +749.9 ps, hold +10.2 ps, worst port margin +7.9 ps

The bus plan's tables in the hand-off are those committed in 5ed7c15 from
the same layouts (top ``final.def`` 5d2318b555e0, as in r15's build).

The IR maps ``doc/ir_hpcd_top_VDD.png`` and ``_VSS.png`` were drawn again by
``make ir-map`` from the top's IR check of this run, and
``doc/layout_top.png`` by ``make picture-hpcd_top`` from its routed top.

Release 1.1 stays buildable from its tag: ``make all`` in a clone at
``v1.1`` rebuilt every level and the changed top in 5.2 minutes after r15,
and every ``final.def`` and the changed top's GDS equal r14's to the byte.

Not run: a release run of the top without its mutant check, which a release
does not allow to be left out.
