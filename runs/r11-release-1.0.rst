Release 1.0
===========

Release 1.0 is commit f26cceb. It was built and judged from a clean clone
of that commit, with ``build/`` a link to a new, empty folder under
/var/cache, by::

    make -j2 signoff SIGNOFF_FLAGS=--release
    make handoff
    make handoff-flat
    signoff run -j 4 signoff/hpcd_top.toml --out build/signoff-plain/hpcd_top

The first command rebuilt every level from the committed files to GDS and
the partitions' views, ran ``signoff run --release`` on the slice and the
crossbar side by side, then on the top beside the own checks, and the IR
sum last. The last command repeated the top's whole run without the release
bars, to give its ordinary verdict on the same build.

Verdicts
--------

::

    hpcd_slice  SIGNOFF PASS hpcd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    hpcd_xbar   SIGNOFF PASS hpcd_xbar: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    hpcd_top    SIGNOFF FAIL hpcd_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults
    FAIL  mutants      1 of 2 items passed, 3743 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS own checks
    PASS static IR drop: partition and top within 3% on every rail
    not signed off: hpcd_top

The top's run without the release bars took 72 minutes and gave::

    hpcd_top    SIGNOFF OPEN hpcd_top (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults

Both partitions pass at the release bars. The top fails them on its mutant
check alone, because a release allows no open item, and its one open item
is that check (25 of 30 caught, 26 needed). Its five survivors and the
attempts to settle them are in the records of r10's top mutants and r10's
whole sign-off. The release is therefore **not signed off**. It is made
from the best routed database, which meets every other check and own check.

Reproduction
------------

The build took 5.5 minutes, the partitions' release runs 26 minutes (the
crossbar's) and 41 minutes (the slice's), and the top's release run 63
minutes, 109.5 minutes in all.

Every level's DEF and GDS came out byte for byte equal to those of r10
(commit 16899ae), whose later commits changed no input of the layout.
Every figure in the three reports equals r10's except the simulation
times, so ``runs/signoff.csv`` from r10 stands and the record check passed
at every level. ``make handoff`` wrote 22 files and a manifest (219.3 MB),
each with the same sha256 as the folder copied from r10's build, and flat
timing on that folder alone gave::

    PASS flat timing func slow: setup +24.3 ps, hold +24.7 ps, worst port margin +19.4 ps
    PASS flat timing func fast: setup +240.9 ps, hold +9.0 ps, worst port margin +3.2 ps
    PASS flat timing shift slow: setup +697.0 ps, hold +24.7 ps, worst port margin +19.4 ps
    PASS flat timing shift fast: setup +825.3 ps, hold +9.0 ps, worst port margin +3.2 ps

That run is the flat sign-off at 1.0625 GHz on the hand-off views, with the
pin order of ``flow/hpcd_top.pins`` and the latencies unchanged.

Partition views
---------------

A partition's timing view must be written with one corner loaded, since
with several every view takes the slow corner's clock-to-output and hides
hold misses at the top. The flow writes each corner in a session of its own
from the constraints without their driving cells. The release's views show
each corner's own delays, for example the rising delay from ``clk`` to
the slice's ``stat_nonzero`` output at the smallest clock slew and load:

============  ===============
view          clock to output
============  ===============
slow          292.3 ps
typical       207.9 ps
fast          159.3 ps
============  ===============

The top's repair sessions load the fast view beside the slow one, but only
the slow view was an input of the top's stages in make. Commit f26cceb
makes both views inputs of every top stage, so a changed fast view redoes
the top, and a parallel make can no longer start the top's layout before
the fast views exist. The layouts did not change with it.

Results
-------

==================  ============  ============  ============
figure              slice         crossbar      top
==================  ============  ============  ============
release verdict     PASS          PASS          FAIL, mutants
setup, SS           +44.4 ps      +41.6 ps      +38.5 ps
hold, FF            +13.6 ps      +9.7 ps       +12.5 ps
IR drop VDD, VSS    0.43, 0.39%   0.17, 0.17%   2.15, 1.99%
power               39.83 mW      3.04 mW       179.5 mW
die area            9,828.5 um2   4,652.8 um2   61,411.1 um2
mutants, control    30, 18 of 20  27, 18 of 20  25, 16 of 20
DRC, LVS            pass          pass          pass
==================  ============  ============  ============

Not run
-------

Nothing of the sign-off was left out. The SRAM has a typical view only, so
every figure that involves it is an estimate. CI (``.ci/run`` on a fresh
clone of f26cceb with an empty home folder) passed in 22.1 minutes beside
the partitions' release runs.
