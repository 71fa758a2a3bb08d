Whole sign-off from a clean checkout
====================================

``make -j2 signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
16899ae, with ``build/`` a link to a new, empty folder under /var/cache. It
built every level from the committed files to GDS and the partitions'
views, ran the slice's and the crossbar's whole sign-off runs side by side,
then the top's whole run beside the own checks, and the IR sum last. The
build took 12 minutes, the partitions' runs 43 minutes (the slice's) and
the top's run 65 minutes.

Verdicts
--------

::

    hpcd_slice  SIGNOFF PASS hpcd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    hpcd_xbar   SIGNOFF PASS hpcd_xbar: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    hpcd_top    SIGNOFF OPEN hpcd_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
      fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
      levels hpcd_slice pass .../signoff/hpcd_slice/report.json says PASS
      levels hpcd_xbar pass .../signoff/hpcd_xbar/report.json says PASS
    not signed off: hpcd_top

The top's one open item is the pending row of its mutant check (25 of 30
caught, 26 needed). The five survivors cannot reach a port after a reset,
as the record of the top's mutants argues. Both partitions' runs were
current when the top's run began, so its levels check took them and its
power counted each slice at the 39.83 mW of its own run.

Figures
-------

==================  ============  ============  ============
figure              slice         crossbar      top
==================  ============  ============  ============
verdict             PASS          PASS          OPEN, mutants
setup, SS           +44.4 ps      +41.6 ps      +38.5 ps
hold, FF            +13.6 ps      +9.7 ps       +12.5 ps
IR drop VDD, VSS    0.43, 0.39%   0.17, 0.17%   2.15, 1.99%
power               39.83 mW      3.04 mW       179.5 mW
placed cells        32,039        14,279        19,387
die area            9,828.5 um2   4,652.8 um2   61,411.1 um2
lines, branches     99.7, 98.9%   100, 100%     99.9, 99.7%
mutants, control    30, 18 of 20  27, 18 of 20  25, 16 of 20
DRC, LVS            pass          pass          pass
==================  ============  ============  ============

The top is timed against the partitions' Liberty views. Flat timing, which
links every level's routed netlist and parasitics, gave::

    PASS flat timing func slow: setup +24.3 ps, hold +24.7 ps, worst port margin +19.4 ps
    PASS flat timing func fast: setup +240.9 ps, hold +9.0 ps, worst port margin +3.2 ps
    PASS flat timing shift slow: setup +697.0 ps, hold +24.7 ps, worst port margin +19.4 ps
    PASS flat timing shift fast: setup +825.3 ps, hold +9.0 ps, worst port margin +3.2 ps

The own checks ran on the same layouts::

    bus        PASS  PASS bus bench: ingress 4, egress 5, corrections 7 cycles
    correction PASS  PASS correction bench: 51 cases ..., 1 of them flagged
    fourstate  PASS  PASS four-state reset: no control output unknown after the resets acted
    slvt       PASS  PASS SLVT share: every level and all levels at most 32% of cells
    floorplan  PASS  PASS floorplan and scan targets: hpcd_slice hpcd_xbar hpcd_top
    scan       PASS  PASS scan shift: hpcd_slice hpcd_xbar hpcd_top
    flat       PASS  PASS flat timing: func shift at slow fast, reports in build/flat

The IR sum came last::

    rail     partition    partition %   top %   sum %
    VDD      hpcd_slice         0.426   2.155   2.581
    VDD      hpcd_xbar          0.171   2.155   2.326
    VSS      hpcd_slice         0.386   1.992   2.378
    VSS      hpcd_xbar          0.169   1.992   2.161
    PASS static IR drop: partition and top within 3% on every rail

The whole run took 120 minutes of wall time.

Goals and views
---------------

The top's report judged both bench goals on the bench's own figures
(``bench_frame_interval_cycles`` 128 and ``bench_word_latency_cycles`` 270,
from the workload run), and every level's ``die_area_um2`` goal held
(slice 9,828.5, crossbar 4,652.8, top 61,411.1 um2).

The hand-off folder was then copied from this build (``make
handoff-copy``, 22 files and a manifest, 210 MB), and flat timing on that
folder's netlists, parasitics and constraints alone (``make
handoff-flat``) gave the same four results as above.

The bus plan's tables, the IR maps (``doc/ir_hpcd_top_VDD.png`` and
``_VSS.png``, ``make ir-map``) and the layout pictures were drawn again
from this build.

The IR maps show the same picture as in r09: the worst drop of each rail
lies at a slice's single load point (15.1 mV on VDD), while the top's own
cells see at most 7.9 mV on VDD and 8.2 mV on VSS.

Weaknesses
----------

Flat hold at the top's ``out_data`` ports is +9.0 ps, and the worst port
margin +3.2 ps (a slice's ``ing_`` inputs at the fast corner). Flat timing
takes each port budget from a mean clock arrival that the slices' registers
dominate, so the figures carry that reference's pessimism. The top's IR
figure rests on the command's one-point load of each slice.

Not run
-------

The release bars (``signoff run --release``) were not run. The SRAM has a
typical view only, so every figure that involves it is an estimate.
