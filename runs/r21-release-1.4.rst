Release 1.4
===========

Release 1.4 is the 1.15 GHz speed grade of release 1.3 (run r18, Speed
grade of 1.15 GHz). Run r21 built and judged it from a clean clone of
commit 0894732 at ``/work/hpcd-r21``, beside the project's checkout so that
the sign-off command finds the locked files, with ``build/`` a link to a
new, empty folder, by::

    make -j2 signoff SIGNOFF_FLAGS=--record
    signoff run -j 4 --release signoff/LEVEL.toml --out build/release/LEVEL
    make handoff-copy
    make handoff-flat
    CORE_PERIOD=941 make handoff-flat HANDOFF_FLAT_OUT=build/handoff-flat-nominal
    make power-baseline POWER_BEFORE=runs/r17-power.rst
    make timing-baseline
    make power-nominal

The release runs of the slice and the crossbar went side by side with the
top's run of ``make signoff``, and the top's release run with 8 cores after
it. ``make paths-hpcd_slice``, ``make bus-plan``, the layout pictures and
``make ir-map`` followed on the same build. The power record and the timing
baseline of release 1.4 are ``runs/r21-power.rst`` and
``runs/r21-timing-baseline.rst``.

Two release builds came before it. Run r19, at commit 4eeca95, failed two
checks that its commit could not pass, and was stopped before its release
runs. The top's crossings check failed on the 20 scan inputs that reach the
partitions' scan pins, which the functional-mode false path makes
asynchronous::

    fail unlisted/func: 20 crossings with no [[crossing]] entry: scan_in[19] (asynchronous) to u_xbar.scan_in[3] (clk).

and the own scan check failed on the specification's table, because the
reset copies lengthen the top's clk chains::

    FAIL chain 20: 996 flops, 988 to 990 specified

Commit 08543a4 lists the crossing with its reason (scheme other), and commit
15fe202 gives the chains 994 to 996 flops. The hand-off, baselines and runs
at the nominal grade made on r19's build showed two faults of the steps
after the sign-off: ``make timing-baseline`` stopped on its check that the
router's path and the sign-off report's hold the same cells, because the
slice's worst path now starts at a port whose clock reference each session
takes at another register (fixed by commit 5abab14), and ``make
power-nominal`` ran no IR sum, and then one that failed for the top's
missing levels check (commits 940054c and 8709280).

Run r20, at commit 08543a4, passed ``make signoff`` (slice and crossbar
``SIGNOFF PASS``, the top ``SIGNOFF OPEN`` on its mutants alone, every own
check and the IR sum) in 65.0 minutes. Comparing its routed top with r17's
then showed that 35 of the 74 pins on the west edge had moved along it,
because that edge's group (``clk``, ``rst_n``, ``ring_*``, ``scan_*`` and
``test_mode``) was left to the pin placer, so the block was no drop-in for
release 1.3::

    clk        r17 (0.042, 9.324)  r20 (0.042, 9.228)
    ring_clk   r17 (0.042, 9.228)  r20 (0.042, 10.668)

r20 was stopped in its release runs. Commit 0894732 lists the 74 pins at
r17's places in the top's pin order, which the floorplan check holds, and
renews the bus plan's tables from the top laid out again. All 593 pins of
r21's top equal r17's.

Build and sign-off
------------------

``make signoff`` took 71.3 minutes, with the partitions' release runs beside its top's run, and ended::

    hpcd_slice  SIGNOFF PASS hpcd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    hpcd_xbar   SIGNOFF PASS hpcd_xbar: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    hpcd_top    SIGNOFF OPEN hpcd_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
    PASS own checks
    PASS static IR drop: partition and hpcd_top within 3% on every rail
    not signed off: hpcd_top

The slice's and the crossbar's final DEFs equal r19's and r20's to the
byte, and the top's equals that of the working build at commit 0894732. The
lock check passed at every level (3 of 3 items), because the checkout lay
beside the locked files.

The partitions' release runs took 32 minutes beside the top's run of ``make
signoff``, and the top's release run 20 minutes after it::

    SIGNOFF PASS hpcd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hpcd_xbar: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL hpcd_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

The top fails on its mutant check alone (25 of 30 caught, 26 needed), which
a release run allows no pending row for.

``make handoff-copy`` wrote 22 files of 218.4 MB into ``build/handoff`` with
their manifest. ``make handoff-flat`` on that
folder alone passed in both modes at SS and FF, at the new grade::

    PASS flat timing func slow: setup +27.6 ps, hold +25.9 ps, worst port margin +3.6 ps
    PASS flat timing func fast: setup +206.6 ps, hold +11.4 ps, worst port margin +8.4 ps
    PASS flat timing shift slow: setup +550.7 ps, hold +25.9 ps, worst port margin +22.8 ps
    PASS flat timing shift fast: setup +705.4 ps, hold +11.4 ps, worst port margin +8.4 ps

and with ``CORE_PERIOD=941``, at the nominal grade::

    PASS flat timing func slow: setup +99.0 ps, hold +25.9 ps, worst port margin +22.8 ps
    PASS flat timing func fast: setup +278.0 ps, hold +11.4 ps, worst port margin +8.4 ps
    PASS flat timing shift slow: setup +622.1 ps, hold +25.9 ps, worst port margin +22.8 ps
    PASS flat timing shift fast: setup +776.8 ps, hold +11.4 ps, worst port margin +8.4 ps

The worst port margin at the new grade is slice 0's ``egr_data[57]``, whose
budget the review raised to 0.7 ns (finding SR-12). ``make bus-plan`` on
this build wrote tables equal to the committed ones. The layout pictures and
the top's IR maps were drawn from this build.

Against release 1.3
-------------------

==================================  ========================  ========================
figure                              r17 (1.3)                 r21 (1.4)
==================================  ========================  ========================
core period                         0.941 ns                  0.8696 ns
setup, slice / crossbar / top       +56.0 / +35.9 / +32.1     +28.2 / +40.5 / +83.5
hold, slice / crossbar / top        +11.5 / +8.8 / +12.2      +12.1 / +10.7 / +18.5
flat setup / hold                   +25.7 / +10.2             +27.6 / +11.4
worst port budget margin            +9.0                      +3.6
power, block / slice / crossbar     132.54 / 27.91 / 3.01 mW  138.98 / 29.09 / 3.22 mW
power at 0.941 ns                   132.54 / 27.91 / 3.01 mW  132.38 / 27.86 / 2.98 mW
IR at the top, VDD / VSS            1.50 / 1.44%              1.56 / 1.50%
IR in the slice                     0.16 / 0.16%              0.20 / 0.21%
IR in sum, VDD / VSS                1.67 / 1.60%              1.77 / 1.71%
SLVT, slice / crossbar / top / all  1.4 / 3.8 / 9.0 / 2.6%    3.5 / 8.5 / 5.1 / 4.2%
utilization at start, slice / xbar  52.0 / 50.0%              52.0 / 50.3%
utilization, slice / top            57.3 / 78.0%              57.5 / 78.3%
cells, slice / crossbar / top       32,516 / 14,325 / 21,810  32,677 / 14,729 / 24,190
cells routed, all levels            166,199                   169,627
cells synthesized, all levels       133,385                   133,920
spares, slice / crossbar / top      300 / 160 / 300           300 / 160 / 300
==================================  ========================  ========================

Slack is in ps at the sign-off corners. The bench gave a word latency of 270
cycles and a frame interval of 128 in every run, ``make own-bus`` gave
stations of 4, 5 and 7 cycles against the bounds of 5, 6 and 8, and the
outlines, the pin order and the partitions' pin edges are release 1.3's.
The power at 0.941 ns of the block is the sum of the levels' own runs
there, the top's own cells at 17.97 mW, because the top's power check
counts each partition at its whole run, which is at the new grade.

Every hold margin is at least release 1.3's. The slice gave 27.8 ps of its
setup slack, because its input ports keep 40 ps less of their period under
the new budgets and carry their hold buffers. The crossbar and the top
gained, the top most, as T1 took the ``in_valid`` fan-out off its worst
path and the scan inputs no longer bound it. The worst port margin fell by
5.4 ps, at the slice's ``egr_data``, whose budget grew from 0.6 to 0.7 ns.
The slice's cells grew by 161 and the top's by 2,380: by 1,296 in r20,
with hold repaired to 16 ps and the reset copies, and by 1,084 more once the
west pins stood at their old places, which this record does not break down
further. The crossbar's
tree without timing-driven buffers holds 163 buffers against 237, so its
power at 0.941 ns fell below release 1.3's.

Mutants
-------

========  ============  ============  ==========================================
level     r17           r20           survivors
========  ============  ============  ==========================================
slice     30 of 30      30 of 30      control 95, 100
crossbar  27 of 30      26 of 30      0, 3, 7, 12; control 91, 106
top       25 of 30      25 of 30      9, 10, 11, 12, 26; control 90, 94, 100
========  ============  ============  ==========================================

The slice's and the crossbar's RTL is release 1.3's, and their draws are
r17's. In the crossbar, mutant 12 (the rotating priority's first bank not
reset) was caught by r17's runs at 0.941 ns and survives at 0.8696 ns, where
the core and ring clocks interleave differently in the bench, so the check
passes at 26 of 30, its bar. The top's draw holds the new logic of T1 and T2
and the same five survivors as r17 one place later in the draw. No mutant
was drawn on a reset copy or on the input register, and no survivor lies
in the new logic. Each of the five was again proved under
``prlimit --cpu=20`` with an empty log, so the top's row in
``signoff/pending`` keeps its ``tool:`` reason, and ``make own-survivors``
passed as its stand-in (5 of 5 proved).

Coverage stayed at 99.7% and 98.9% in the slice, 100% in the crossbar and
99.9% and 99.7% at the top, where the new lines of T1 and T2 are reached.

Older releases
--------------

In a clone at ``v1.3`` beside the locked files, ``signoff run --only lock``
passed at every level (3 of 3 items), and ``make all`` rebuilt every level
in about 8 minutes, with every final DEF and GDS equal to r17's to the byte.

Not checked
-----------

``make paths-hpcd_slice``, which r17 used to give every SRAM port and gate,
stopped on this build in ``flow/report_paths.tcl``::

    [ERROR STA-2200] get_property was given no object. The call within found nothing.
    Error: report_paths.tcl, 189 STA-2200

so the SRAM table of r17 was not renewed. Its cause was not found in this
job. The sign-off command's slack check covers every SRAM path at both
corners.

``make timing-baseline`` of commit 0894732 stopped on this build, because
the top's ten worst endpoints now hold scan outputs launched at a slice's
``scan_out`` pin, which the router's report names by the slice's instance::

    FAIL timing baseline: hpcd_top: no path detail for u_slice1/scan_out[3] to scan_out[7]; run the session on the path list first

The script of the following commit finds such a path by its instance, and
wrote the tables of the timing baseline from this build's path reports.

The SRAM has a typical view only, so its share of every power and timing
figure is an estimate. Glitch power is not counted. The top's IR drop at
0.941 ns counts the partitions at their power at 0.8696 ns, and is an upper
bound. No power goal is checked at 0.941 ns, so the comparison with release
1.3's targets there is by hand.
