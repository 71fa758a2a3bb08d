Release 1.1
===========

Run r14 built release 1.1 from a clean checkout of commit 1e8542b, with
``build/`` a link to a new, empty folder, in one command::

    make -j2 signoff SIGNOFF_FLAGS=--record

It built every level to GDS with its spare cells, the partitions' views,
the patched copy of the RTL and bench, the synthesized changed top and the
changed top from the base top's routed database, and then ran the sign-off
command at the slice and the crossbar side by side, at the base top and at
the changed top one after the other, the own checks beside them, and the IR
sums. It took 118 minutes: 7 for the build, 28 for the partitions' runs,
41 for the base top's and 42 for the changed top's. Every DEF, GDS and view
is the same to the byte as in r13's build of the same files.

======================  =============  ===========  =============  =============
figure                  slice          crossbar     base top       changed top
======================  =============  ===========  =============  =============
verdict                 PASS           PASS         OPEN           OPEN
checks passed           27             26           27             28
setup slack             +48.6 ps       +35.9 ps     +72.6 ps       +73.5 ps
hold slack              +7.3 ps        +8.8 ps      +8.1 ps        +6.9 ps
IR drop VDD, VSS        0.42, 0.38%    0.16, 0.15%  2.16, 2.00%    2.16, 2.00%
power                   39.98 mW       3.03 mW      180.63 mW      180.51 mW
wire length             224,464 um     73,093 um    247,333 um     249,783 um
mutants                 30 of 30       27 of 30     25 of 30       25 of 30
lines, branches         99.7, 98.9%    100, 100%    99.9, 99.7%    99.9, 99.7%
======================  =============  ===========  =============  =============

The lock check had nothing to judge in the clone, which has no locked copy
beside it; ``signoff lock`` in the work tree passed. The record check wrote
the new figures into ``runs/signoff.csv`` instead of comparing them. Both
tops are open on their mutant rows alone, whose reason starts with
``tool:`` (``runs/r12-top-mutants-patience.rst``)::

    SIGNOFF OPEN hpcd_top (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN hpcd_top-eco (not signed off): 28 passed; open: mutants; not applicable: lock, antenna, rebuilt, faults, record

The changed top
---------------

Its own configuration checks the frozen base, the equivalence with the
changed RTL and its goals::

    PASS  frozen       9 of 9 items passed, 97 s
    PASS  equiv        6 of 6 items passed, 142 s
    PASS  rtl          6 of 6 items passed, 745 s
    PASS  drc          3 of 3 items passed, 2433 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s

The frozen check gave ``cells_added 2, cells_removed 0, cells_resized 0,
cells_moved 0, nets_rerouted 152``. The two added cells are REVISION's high
ties, which have no net in the base (r13). Timing, DRC, LVS and IR pass as
on the base. Hold fell by 1.2 ps against the base top, and setup rose by
0.9 ps. The changed top's runs read the partitions' GDS and views of the
base, the same files, since the change has no partition stage::

    fbb1d956f94d...  hpcd_slice/final.gds
    5c0699660d03...  hpcd_xbar/final.gds
    f51c1c20bb98...  hpcd_slice/views/hpcd_slice_slow.lib

Own checks
----------

The own checks of the run passed but one. The scan check failed on the
chain lengths of the specification's table, which still gave release 1.0's
chains without the spare flops::

    FAIL chain 0: 940 flops, 937 specified

Commit dac6c06 gives the new lengths, and ``make -j2 own-checks`` on r14's
build with that table then passed every check: bus stations, the correction
sample, the four-state reset, SLVT share, the IR sums of both tops,
floorplan, spare and scan targets, the scan shift through every chain,
flat timing and the survivors' stand-in::

    PASS flat timing func slow: setup +25.7 ps, hold +29.2 ps, worst port margin +25.4 ps
    PASS flat timing func fast: setup +251.3 ps, hold +9.9 ps, worst port margin +8.3 ps
    PASS static IR drop: partition and hpcd_top_eco within 3% on every rail
    PASS survivors: 5 applied once, every bench run passes on each copy; proofs in their scopes: 5 proved

The IR sum is 2.58% on VDD and 2.38% on VSS at both tops.

Hand-off
--------

``make handoff-copy`` on r14's build, with the bus plan's tables of the
release, wrote 22 files with the changed top (220.2 MB), and
``make handoff-flat`` on that folder alone passed in both modes at SS and
FF with setup +25.7 ps, hold +9.9 ps and a worst port budget margin of
+8.3 ps. Release 1.0's commit f26cceb, checked out in a clone of its own,
rebuilt every level to GDS with ``make all`` in 7.5 minutes.
