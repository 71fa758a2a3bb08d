Timing ECO stage on the routed layout
=====================================

The flow has a stage between detailed routing and finish that repairs
timing on the routed database by script. It reads ``route.odb``, extracts
the wires and times both modes at the slow and fast corners. Where setup
and hold meet the flow's margins (10 ps each) in every scene, it copies
``route.odb`` to ``eco.odb`` unchanged and says so in its log and in
``eco.figures``. Otherwise it sizes cells and inserts buffers in place
(``repair_timing`` for setup with sizing and buffering only, then for
hold), legalizes only the new and resized cells with every other cell
locked, takes the wires off the nets of the changed cells, and routes them
again by an incremental global route and a detailed route. Finish now reads
``eco.odb``.

Clean layouts
-------------

On today's routed databases of all three levels the stage took the copy::

    eco: setup 36.0 ps and hold 10.1 ps meet the margins of 10 and 10 ps in every scene, so route.odb goes on unchanged
    eco: setup 38.8 ps and hold 13.2 ps meet the margins of 10 and 10 ps in every scene, so route.odb goes on unchanged
    eco: setup 45.1 ps and hold 11.0 ps meet the margins of 10 and 10 ps in every scene, so route.odb goes on unchanged

for the crossbar, the slice and the top. Each ``eco.odb`` was equal to its
``route.odb`` byte for byte. Finish, run on it, gave ``final.def``,
``final.v``, ``final.spef``, ``final.odb``, ``final_drc.rpt`` and
``final_timing.rpt`` equal to those of the build. Only ``run_time_s`` in
``final.figures`` differed. Note that the crossbar's fast-corner hold is
10.13 ps, so a change of 0.13 ps in extraction would start a repair.

Crossbar with tightened constraints
-----------------------------------

A copy of the crossbar's routed database was timed with a copy of its
constraints in which the functional clock was 901 ps instead of 941 and
the hold uncertainty 20 ps instead of 8. Four register inputs missed setup
(``winner_time`` in banks 1 and 3) and 33 scan inputs (SI) missed hold.
43 setup and 1,393 hold endpoints were under the 10 ps margins. Setup
repair resized 31 cells, all upward, and hold repair inserted 1,511
buffers and resized 155 cells. The stage's log ends::

    eco: 185 cells resized, 1511 inserted, 0 moved, 0 removed, 3355 nets rerouted, 0 route violations
    eco: setup -4.0 to 9.1 ps (4 to 0 endpoints below 0), hold -1.9 to 9.8 ps (33 to 0)

The detailed route began with 76 violations and ended with none. No clock
tree cell changed, and the SLVT share fell from 4.1% to 3.7%. A second
run with a hold uncertainty of 25 ps stopped at hold repair's default limit
of 3,129 buffers and left hold at 7.5 ps, above 0 but under the margin.

=========================  =========  =========  =========  =========
figure                     routed     ECO        routed     ECO
hold uncertainty           20 ps      20 ps      25 ps      25 ps
=========================  =========  =========  =========  =========
setup, SS, worst           -4.0 ps    +9.1 ps    -4.0 ps    +9.6 ps
setup endpoints below 0    4          0          4          0
hold, FF, worst            -1.9 ps    +9.8 ps    -6.9 ps    +7.5 ps
hold endpoints below 0     33         0          699        0
cells resized                         185                   82
cells inserted                        1,511                 3,129
nets rerouted                         3,355                 6,111
cells                      14,279     15,790     14,279     17,408
utilization                55.3%      58.1%      55.3%      61.2%
router violations          0          0          0          0
ECO stage run time                    23 s                  26 s
=========================  =========  =========  =========  =========

Finish after each ECO reported the same slack, passed its wiring check
and found no router violations. The rerouted count is of nets whose wiring
differs, which includes neighbours that the router moved, and it equals
the count from the two DEF files.

Not run
-------

The stages ran by hand at 4 threads, and the make rules only as a dry run
in a copy of the repository. The sign-off command was not run on either
repaired layout. Both runs ended above 0 but under the 10 ps margins, so a
second pass of the stage would repair again. A detailed route that stops on a
pin without an access point was not met, and the stage does not handle it.
