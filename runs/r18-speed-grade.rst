Speed grade of 1.15 GHz
=======================

Run r18 built every level in the working build at the core period of
0.8696 ns, from commit 0501f02 on, and judged each step with the sign-off
command's timing and power checks (``signoff run --only timing,power``) and
with the floorplan log. It decided which of the cycle-neutral changes of
release 1.3's timing baseline (run r17, Timing baseline) go into release 1.4.
All figures are sign-off figures unless they are called the router's.

Layouts at the new period
-------------------------

With the RTL of release 1.3 and the constraints at 0.8696 ns (commits
0501f02 and f244b3b), synthesis and repair closed the slice and the crossbar
without any change of the RTL. The router gave the routed slice +46.6 ps of
setup slack and the crossbar +22.7 ps, so the decoder depth (slice family A,
885.0 ps as routed in r17) and the crossbar's pick (905.1 ps) were limits of
the layouts at 0.941 ns, where repair had no reason to go further. The top
stopped before detailed routing::

    Error: detail_route.tcl, 16 setup misses by 38.2 ps at global route, past the 20.0 ps that routing may start with

Its misses were the scan inputs into slice 2's chains (-38.6 ps) and slice
1's, and ``in_valid`` into ``u_ingress.word_data`` stood at +0.2 ps. The
reset copies by load group (T2, commit 630cf38) and the setup false path
from the scan inputs in functional mode (commit d075a3f) let the top route,
and sign-off then gave:

==========  ==============  ============  =============
level       setup (ps)      hold (ps)     hold, r17 (ps)
==========  ==============  ============  =============
slice       +49.0           +12.2         +11.5
crossbar    +31.6           +10.8         +8.8
top         +64.1           +7.7          +12.2
==========  ==============  ============  =============

The top's worst hold path was ``in_sof`` into ``word_sof`` at FF. With hold
repaired to 16 ps instead of 10 ps at the top (commit 9e50211) it routed at
+46.4 ps setup and +18.4 ps hold, with 23,311 cells.

Changes taken out again
-----------------------

X1 (commit 2f9656f) keeps each lane's head in entry 0 and prepares its stale
test a cycle ahead. ``make own-lane`` proved the lane equal to release 1.3's
at every port in every cycle (commit 901a6a1), and the crossbar then routed
at +49.4 ps setup and +9.8 ps hold. But its shift multiplexers grew the
synthesized crossbar from 12,557 to 13,778 cells, and the outline is now
release 1.3's, so the floorplan log read::

    utilization: 52.64% of the core (planned 50%), 52.64% of the core outside the macros

against the starting utilization of 50% that the requirements set and the
floorplan check holds to 0.5 points. Its power at the workload was 3.394 mW
against 3.361 mW without it, both above the goal of 3.32 mW. Giving the
spare slack to power at the tree stage (``repair_timing -recover_power``)
brought X1's crossbar to 3.370 mW, and at the global-route stage too to
3.358 mW. X1 was taken out (commit 5156df8).

A (commit 3d7cd3d) sends the slot offset a cycle ahead of its word and
registers the fold's address decodes in the slice, and T1 (commit c336390)
takes ``in_data`` into the input register unconditionally. Both passed every
locked bench run and the proofs of commit 3611451 (the fold with its offset
a cycle ahead, the ingress, and both joined through slice 0's input
registers). A adds 364 registers to each slice::

    utilization: 53.86% of the core (planned 52%), 49.28% of the core outside the macros

Without A the slice starts at 52.01% and meets the period, so A was taken
out (commit a3010bb). T1 changes no area and stays, with the ingress proof
alone (``make own-ingress``).

Crossbar power
--------------

With the RTL of release 1.3 the crossbar took 3.361 mW at the workload
against its goal of 3.32 mW. Against r17's 3.013 mW scaled by the clock
(3.252 mW), the excess lay in the clock tree (1.056 against 0.985 mW, with
258 buffers in seven levels against 237 in six), the hold buffers (1,168
against 727) and the repair's remapped cells. Four measures were built:

=========================================  ==========  ==========  =========  ==========
crossbar at 0.8696 ns                      power (mW)  setup (ps)  hold (ps)  mutants
=========================================  ==========  ==========  =========  ==========
RTL of release 1.3, timing-driven tree     3.361       +31.6       +10.8      27 of 30
power recovery at tree and global route    3.360       +33.4       +10.6
hold repaired to 8 ps                      3.357       +32.1       +8.1
history ids gated, a gate a group          2.824       +31.1       +11.1      24 of 30
tree built without timing                  3.220       +40.5       +10.7      27 of 30
=========================================  ==========  ==========  =========  ==========

Giving the spare slack to power (``repair_timing -recover_power``) changed
almost nothing, because nearly all of the crossbar's power is in its flops
and its tree. The banks' history ids shift in every cycle in which the
history runs and took 0.706 mW. A clock gate for each of the 31 entries of a
bank (commit 1cb9efb, measured with X1 at 2.792 mW) would cost about 0.8
points of starting utilization, so four gates a bank, each for eight entries
(commit cce2ecc), were built. ``make own-bank`` proved that bank equal to
release 1.3's at every port in every cycle, and failed on a copy whose gates
took the wrong valid bits. But the crossbar's mutant draw then held two
mutants of the gates themselves, their test enable inverted and an enable
stuck at 1, which change only power and which no bench run can see, and two
more newly drawn in unchanged logic (the rotating priority's reset and one
history id bit)::

    fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

Four more seeds of the bench (heavy, random, core_reset and fragments)
caught none of them. The tree without timing-driven buffers (commit
53b73d8) meets the goal with the RTL of release 1.3, whose draw is r17's, so
the gates were taken out again (commit 414e8d2). That tree held 163 buffers
in six levels and took 0.907 mW.

Release 1.4's RTL in the working build
--------------------------------------

With T1, T2, the scan exception, REVISION 0x14 and the crossbar's tree
without timing, at commit 4eeca95, the working build gave:

==========  ==========  ==========  ==========  ==========  ===========  ==========
level       setup (ps)  hold (ps)   power (mW)  goal (mW)   utilization  mutants
==========  ==========  ==========  ==========  ==========  ===========  ==========
slice       +28.2       +12.1       29.09       31.39       52.01%
crossbar    +40.5       +10.7       3.22        3.32        50.32%       26 of 30
top         +89.7       +18.9       18.93       146.1                    25 of 30
==========  ==========  ==========  ==========  ==========  ===========  ==========

The top's power here is its own logic, because the partitions' runs were
not beside it. The slice's worst paths are now its input ports, such as
``ing_data`` into ``word_data`` through the port buffer and five hold
buffers, under the input budget of 0.56 ns. ``egr_data`` to its pin, which
keeps 142 ps inside the slice since the review moved that port's budget to
0.7 ns (finding SR-12), has +46.2 ps in sign-off, though the router put it
at +3.6 ps. The crossbar's draw is r17's, and one of its mutants
(the rotating priority's reset) that r17's runs caught at 0.941 ns now
survives, so it passes with 26 of 30 instead of 27. The top's draw holds
the five survivors of r17, numbered 9, 10, 11, 12 and 26.

Not run
-------

These were working runs. Bench, coverage, gate-level simulation,
equivalence, DRC, LVS, IR drop and the own checks ran only in the release
build (run r19), and mutants only where named above. The power of X1's
crossbar at the nominal grade was not measured, and A's routed slice was
read only from the router's report, not by the sign-off command.
