Rebuild into a new build folder and the closure fixes
=====================================================

Every level was built again from commit fcc2aa3 into a new, empty build
folder. Synthesis, placement, the clock trees and routing repeated r08's
layouts exactly (slice 32,198 cells, crossbar 14,279, top 19,950), since
every stage runs at a pinned thread count. The crossbar's whole run on that
build ended in ``SIGNOFF PASS`` with r08's figures. The changes below
followed from this build and its runs.

Locked limits
-------------

The limits were copied again from the lock. They add an outline goal on
``die_area_um2`` at every level (slice 9,850, crossbar 4,670, top 61,500
um2), and the top's latency goal now names ``bench_word_latency_cycles``,
the workload's own ``FIGURE word_latency_cycles``. The name it replaced,
``bench_max_word_latency_cycles``, is not printed by the bench, but the
command derives it as the largest value of that figure over all bench
runs. The earlier runs therefore judged the goal on that maximum, and a
goals-only run of r08's configuration shows it::

    PASS  goals        2 of 2 items passed, 0 s
            pass bench_frame_interval_cycles: 128 (at most 128)
            pass bench_max_word_latency_cycles: 270 (at most 270)

Every bench run gives 270, so both names judge the same figure here. The
crossbar's whole run gave a die area of 4,652.8 um2 and the slice's 9,828.5
um2.

Reproducible GDS
----------------

KLayout wrote the time of each merge into the GDS header, so a level's GDS
changed whenever it was merged again, and the top's levels check refused
the partitions' runs. The merge now writes no time stamps, and make redoes
it only when the content of its inputs changes. Two merges of the slice's
final DEF gave the same file (sha256 4aeed808...). The Liberty and LEF views
hold no date and no path.

Slice scan enable
-----------------

The slice's whole run with the SRAMs on trunk buffers (commit 3784fed, see
the record of what limits timing) passed 28 checks and failed one::

    FAIL  electrical   11 of 13 items passed
      fail slew/func/SS: 12 pins over; worst u_syndromes.g_load_gate[2].u_gate.u_cell/SE
      0.3284 ns (at most 0.32), u_syndromes.g_load_gate[3].u_gate.u_cell/SE 0.3281 ns

An INVx1 from placement's repair drove twelve scan-enable pins spread over
about 50 um. Both modes hold ``scan_en`` constant, so the flow's timing
gave that net no slew at all (42 ps at the clock gate's pin, against 328 ps
in sign-off's electrical check), and no repair saw it. A slew margin of 10%
in the design repair changed nothing (0.3305 ns). The design repair after
global routing now runs with the constant released, and one BUFx2 went in.
The slice's database after the clock tree, taken on to finish by hand with
the change, passed the electrical check (13 of 13) and the slack check
(36 of 36).

Other changes
-------------

- The feed points of the top's IR check are written from the bump map by
  ``scripts/bump_map.py``. The northern row moved down 0.01 um to the 43.2
  um grid.
- The south pins are placed from ``flow/hpcd_top.pins``, and the floorplan
  came out the same as from the pin groups.
- An ECO stage stands between routing and finishing (record r09, ECO
  stage). It copied every level's database unchanged.
- The SRAMs are clocked from trunk buffers (record r09, what limits timing).

========================  ===========  ===========  ===========
slice                     r08          3784fed      eb6798b
========================  ===========  ===========  ===========
cells                     32,198       31,940       32,039
SRAM clock after regs     38 to 57 ps  11 to 18 ps  (unchanged)
hold buffers              2,123        1,828
scan-enable pin slew      passed       0.328 ns     passed
setup, sign-off           +50.3 ps     +52.0 ps     (r10)
hold, sign-off            +12.8 ps     +13.4 ps     (r10)
IR drop VDD, VSS          0.42, 0.34%  0.43, 0.39%  (r10)
========================  ===========  ===========  ===========

Not run
-------

The top's whole run and the slice's whole run on the final layouts are
r10's. The goals-only run above read r08's configuration on this build.
