Whole sign-off runs at every level
==================================

Each level went through a whole run of the sign-off command on its routed
layout, the partitions first, then the top on their views and their own
runs. The project's own checks then ran on the same layouts.

Top crossings
-------------

The first whole run of the top (on commit 0ad5e09) failed one check::

    FAIL  crossings    4 of 5 items passed
      fail reset/rst_n: rst_n to u_reset_control.core_ready: stage 1 of 2
      (u_reset_control.core_ready) must feed one flip-flop of its own clock
      and nothing else ... and 12 more

Synthesis had merged the test-mode reset bypass (``test_mode ? rst_n :
synced``) into an OA222 gate. With ``test_mode`` held at 0 that gate's output
stays live, so the crossing search still found ``rst_n`` on the data input of
all fifteen registers behind the reset control. ``hpcd_reset_bypass`` now
takes each raw reset through an AND2 cell with ``test_mode``, kept whole by
``dont_touch``, whose output is constant in functional mode. The RTL froze
with this change (commit f9c25d0). The partitions' benches, which build the
whole top, needed the new file and a model of the cell in their file lists.

Results
-------

The slice was run again on its final GDS (commit 638d55a) and the top on
the layout built from the frozen RTL::

    SIGNOFF PASS hpcd_slice: 27 passed
    SIGNOFF FAIL hpcd_top (not signed off): 27 passed; failed: levels; open: mutants
      fail hpcd_slice: no run of its own has judged this GDS
      fail hpcd_xbar: build/signoff/hpcd_xbar/report.json says PASS, but changed since:
        rtl/hpcd_reset_control.sv
      fail all: 80 % (at least 85), 24 of 30 caught

The top's levels check judged the partitions' runs as they stood when the
top's run began. At that time the slice's repeated run had not finished,
and the crossbar's run of r07 predates the reset bypass, which its bench
builds as part of the top. Without accepted partition runs, the top counted
each slice only by its Liberty power, so the whole run's IR figures (0.67%
on VDD, 0.56% on VSS, at 20.5 mW) leave the slices' current out. The power
and IR run of r07, with each slice at the 39.9 mW of its own run, gave
2.16% and 2.00% on the same grid. The survivors of the mutant check are the
six of r07; the command's proofs of them did not finish within their 15
minutes.

==================  ==========  ==========  ==========
figure              slice       crossbar    top
==================  ==========  ==========  ==========
verdict             PASS (r08)  PASS (r07)  FAIL, levels
setup, SS           +50.3 ps    +41.6 ps    +50.5 ps
hold, FF            +12.8 ps    +9.7 ps     +11.2 ps
IR drop VDD / VSS   0.42/0.34%  0.17/0.17%  2.16/2.00% (r07)
lines / branches    99.7/98.9%  100/100%    99.9/99.7%
mutants, all        30 of 30    27 of 30    24 of 30
DRC, LVS            pass        pass        pass
==================  ==========  ==========  ==========

The top's slack is timed against the partitions' Liberty views. Its DRC
sampled 130 of 648 windows.

The crossbar's whole run was then repeated on the frozen RTL and passed
again (26 checks, the same figures). A run of the top's levels check alone
(``--only levels``) then took both partitions' runs::

    FAIL  levels       2 of 3 items passed
      fail pending/*: nothing fails under the pending row hpcd_top:levels:*: remove the row

so the row was removed. The top's whole run has to be repeated for its
verdict and for an IR figure that counts the slices' own power.

Own checks
----------

Every own check ran on the same layouts and passed, but for the IR sum::

    PASS scan shift: hpcd_slice hpcd_xbar hpcd_top
    PASS flat timing func slow: setup +33.6 ps, hold +24.6 ps, worst port margin +6.8 ps
    PASS flat timing func fast: setup +232.4 ps, hold +10.1 ps, worst port margin +6.4 ps
    PASS SLVT share: every level and all levels at most 32% of cells
    PASS floorplan and scan targets: hpcd_slice hpcd_xbar hpcd_top
    PASS bus bench: ingress 4, egress 5, corrections 7 cycles
    PASS four-state reset: no control output unknown after the resets acted
    FAIL static IR drop: no report for every level, so partition and top cannot be added

The IR sum first refused the crossbar's report, whose design file changed
after it. With the crossbar's repeated run it added the top's 0.67% and
passed, on a top figure that leaves the slices' current out. The check now
also refuses a top report whose levels check did not pass, and fails::

    MISS  hpcd_top: the levels check did not pass, so the top's drop leaves the partitions' own power out

It stays listed in ``signoff/pending``. From the power and IR run of r07,
the top and the slice add to 2.58% on VDD and 2.34% on VSS.

Not run
-------

``make signoff`` has not yet run end to end from a clean checkout. Its parts
ran one by one on the layouts of this run: the build of every level to GDS
and views, the whole sign-off runs above and every own check. The slice's
whole run was repeated once because its GDS had been merged again, which
writes a new time stamp, and a level's run counts at the top only on the
same GDS.
