Timing limits at every level
============================

The three levels were rebuilt from the committed scripts of commit fcc2aa3
into a new, empty build folder (run r09), which gave the layouts of r08
again, and each level's worst paths were read in both modes, setup at the slow corner and
hold at the fast one. Slack is taken from the sign-off command's timing,
which extracts the parasitics afresh and times each mode and corner in a
session of its own (``timing/MODE/CORNER/sta.tsv``, ``setup.rpt`` and
``hold.rpt`` of the runs started with
``signoff run -j 4 signoff/LEVEL.toml --out build/signoff/LEVEL``). The top
is timed there on the partitions' Liberty views. The stage that dominates
each path, the clock skew and the second slack column come from the flow's
own report on the router's extraction::

    make paths-hpcd_slice paths-hpcd_xbar paths-hpcd_top LAYOUT_THREADS=4

which runs ``flow/report_paths.tcl`` once per corner on ``final.odb`` and
``final.spef`` and writes ``build/LEVEL/paths_slow.txt`` and
``paths_fast.txt``, with the full paths in ``paths_CORNER.rpt``. Flat
timing across the levels comes from ``make own-flat FLAT_THREADS=1``, which
now also lists the three worst setup and hold paths of each mode and
corner in ``build/flat/MODE_CORNER.txt``.

Skew is the capture less the launch clock arrival, each midway between
early and late, counted so that a positive figure helps the check. A port
counts from the mean clock arrival of its clock, as its budget does. Where
the derated arrivals differ much from the midway ones, the skew as the
check takes it is given too.

Slice
-----

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 34 40

   * - check
     - sign-off
     - router
     - path
     - limit and next step
   * - setup, func
     - +50.3
     - +38.8
     - ``g_decoder[1].u_decoder.stage1_component[2]`` to ``stage2_own_locator[3]``
     - Logic depth of the locator arithmetic (825 ps over 16 cells, largest
       the AO32x1 ``_53638_`` at 74 ps, skew −0.5 ps and −13.7 ps as
       timed). Upsizing the AO32 and AO33 chain, or SLVT where the 32%
       share allows, is next, since the frozen RTL fixes the stage
       boundary.
   * - setup, func
     - +52.0
     - +41.3
     - same start to ``stage2_own_locator[2]``
     - The same chain as the first path, and the same step helps both.
   * - setup, func
     - +65.3
     - +57.0
     - ``slice_id[1]`` to ``u_fold.stage_partial[90]``
     - The static slice number passes a 44-load buffer and the fold
       adder's FAx1 (97 ps) within its one-period bound, which ignores
       clock latency. It needs no work, because the bound has a written
       reason and 65 ps to spare.
   * - setup, shift
     - +65.3, +70.7, +73.5
     - +57.0, +62.7, +68.9
     - ``slice_id[1]`` to ``u_fold.stage_partial[90]``, ``[86]``, ``[15]``
     - The 10 ns shift clock leaves only the ``slice_id`` bound, which is
       the same in both modes. The largest stage is an FAx1 of the fold
       adder (92 to 99 ps). Nothing is needed.
   * - hold, func
     - +12.8
     - +13.2
     - ``g_decoder[0].u_lane.cor_component[6]`` to
       ``g_decoder[0].u_decoder.out_component[5]/SI``
     - A scan link from QN straight to SI, where the launching flop's clock
       to output (31 ps) is the only stage and the skew is +0.2 ps. Repair
       stops at its 10 ps hold margin, which a larger margin on SI pins
       would raise at the cost of one buffer per link.
   * - hold, func
     - +13.6
     - +13.8
     - ``u_banks.egr_data[5]`` to ``word_bank[0]/SI``
     - The same kind of scan link (29 ps clock to output, no skew).
   * - hold, func
     - +13.7
     - +13.7
     - ``g_decoder[1].u_lane.cor_component[1]`` to
       ``g_decoder[0].u_decoder.stage2_time[2]/SI``
     - The same kind of scan link (29 ps clock to output, skew +0.2 ps).
   * - hold, shift
     - +12.8, +13.6, +13.7
     - +13.2, +13.8, +13.7
     - the three scan links above
     - The shift mode holds the same links, with the same slack.

The router's own session finds a different worst hold path, the ingress
input ``ing_data[101]`` into ``word_data[101]`` at +8.5 ps, where sign-off
gives +14.2 ps. Both take the input delay from a reference register near
the mean clock arrival (131.6 ps and 131.4 ps), but the router's choice
sits behind a clock gate, whose early arrival is about 6 ps earlier. The
flow's hold repair therefore sees the ingress ports 6 ps short of sign-off,
which is safe.

Crossbar
--------

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 34 40

   * - check
     - sign-off
     - router
     - path
     - limit and next step
   * - setup, func
     - +41.6
     - +36.0
     - ``g_lane[6].u_lane.slot_valid[1]`` to ``g_bank[3].u_bank.winner_time[4]``
     - Arbitration depth (833 ps over 22 cells, the largest 75 ps) and the
       clock. The winner register sits behind the bank's clock gate and
       shares only the root with the lane, so the skew of +5.2 ps becomes
       −24.1 ps as timed. Balancing the gated branch against the lanes'
       leaves, or a copy of ``slot_valid`` for each bank, would be tried
       next.
   * - setup, func
     - +42.9
     - +37.7
     - same start to ``winner_time[0]``
     - The same arbiter path and the same clock divergence (−23.7 ps as
       timed).
   * - setup, func
     - +44.6
     - +38.9
     - same start to ``winner_time[6]``
     - The same arbiter path and the same clock divergence (−23.5 ps as
       timed).
   * - setup, shift
     - +7254.9, +7255.3, +7255.8
     - +7251.9, +7251.6, +7252.5
     - ``s0_cor_time[3]``, ``s1_cor_position[1]``, ``s3_cor_time[0]`` to
       the lanes' input registers
     - Inputs at the 2.5 ns shift budget through five cells. Nothing limits
       them.
   * - hold, func
     - +9.7
     - +10.1
     - ``g_lane[4].u_lane.g_slot[0].element[1]`` to
       ``g_slot[2].element[0]/SI``
     - A scan link (38 ps clock to output) between two slots' clock gates,
       so the derates on their separate gated branches make a skew of
       −2.2 ps into −12.1 ps as timed. Ordering the chain by clock gate,
       so that a link crosses between gates less often, would be tried
       next.
   * - hold, func
     - +10.1
     - +10.2
     - ``g_lane[5].u_lane.g_slot[1].read_time[5]`` to
       ``g_slot[0].read_time[4]/SI``
     - The same kind of link between two gated slots (−10.4 ps as timed).
   * - hold, func
     - +10.2
     - +11.2
     - ``g_lane[4].u_lane.g_slot[0].element[0]`` to
       ``g_slot[1].element[3]/SI``
     - The same kind of link between two gated slots.
   * - hold, shift
     - +9.7, +10.1, +10.2
     - +10.1, +10.2, +11.2
     - the three scan links above
     - The shift mode holds the same links, with the same slack.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 34 40

   * - check
     - sign-off
     - router
     - path
     - limit and next step
   * - setup, func
     - +50.5
     - +41.8
     - ``in_valid`` to ``u_ingress.word_data[94]``
     - The 376 ps ingress budget leaves 565 ps. The fan-out of ``in_valid``
       to 256 registers takes 254 ps through eight cells, one hold buffer
       among them. Four hold buffers behind the AND that gates
       ``in_data[94]`` take another 151 ps, although only ``in_data`` needs
       them. Padding ``in_data`` ahead of the AND, off the path of
       ``in_valid``, is next.
   * - setup, func
     - +53.5
     - +43.4
     - ``in_valid`` to ``u_ingress.word_data[87]``
     - The same fan-out tree and hold padding.
   * - setup, func
     - +56.0
     - +45.5
     - ``in_valid`` to ``u_ingress.word_data[223]``
     - The same fan-out tree and hold padding.
   * - setup, shift
     - +706.2, +708.7, +710.6
     - +699.4, +706.1, +704.5
     - ``u_crossing.counters_held[49]`` to ``ring_counters[49]``,
       ``u_reset_control.core_ready`` to ``u_crossing.u_ready_sync.first``,
       ``u_crossing.config_held[0]`` to ``core_config[0]``
     - Crossings between the core and ring clocks, bounded without clock
       latency, with about 110 ps of logic. Nothing is needed.
   * - hold, func
     - +11.2
     - +11.0
     - ``ring_in_data[2]`` to ``u_ring_node.in_data[2]``
     - A ring input with a zero minimum delay from the ring clock's mean
       arrival, held only by its port buffer and wire (34 ps) with no skew.
       It needs no work unless the ring node's registers move later in the
       tree.
   * - hold, func
     - +12.1
     - +13.5
     - ``scan_in[24]`` to ``u_ring_node.ring_out_data[3]/SI``
     - The ring chain's scan input, held by its port buffer (36 ps), skew
       +1.7 ps.
   * - hold, func
     - +12.3
     - +12.4
     - ``ring_in_data[1]`` to ``u_ring_node.in_data[1]``
     - The same as ``ring_in_data[2]``.
   * - hold, shift
     - +11.2, +12.1, +12.3
     - +11.0, +13.5, +12.4
     - the three ring inputs above
     - The shift mode holds the same paths, with the same slack.

Flat timing
-----------

Flat timing reads every level's routed netlist and parasitics together.
It agrees with the levels but for one path.

.. list-table::
   :header-rows: 1
   :widths: 14 8 38 40

   * - check
     - slack
     - path
     - limit and next step
   * - setup, func, slow
     - +33.6
     - ``u_slice1/g_decoder[0].u_decoder.out_position1[1]`` to
       ``scan_out[6]``
     - The last flop of slice 1's chain (107 ps clock to output) drives
       the top's ``scan_out[6]`` through nine buffers (311 ps) against the
       424 ps egress budget, which the top's constraints give the core scan
       outputs in functional mode too. Ending the chain at the slice pin nearest the
       top's scan pins is next, or a written exception, since the output
       carries no data while ``scan_en`` is low.
   * - setup, func, slow
     - +36.0, +37.8
     - ``u_xbar/g_lane[6].u_lane.slot_valid[1]`` to ``winner_time[4]`` and
       ``[0]``
     - The crossbar's own arbiter paths, as above.
   * - hold, func, fast
     - +10.1, +10.2, +10.5
     - ``u_xbar`` scan links in lanes 4, 5 and 1
     - The crossbar's own scan links, as above.
   * - setup, shift, slow
     - +699.4, +704.5, +705.2
     - the top's crossings
     - As in the top.
   * - hold, shift, fast
     - +10.1, +10.2, +10.5
     - ``u_xbar`` scan links
     - As in functional mode.

Hold at the slow corner is +24.6 ps and setup at the fast corner +232.4 ps
in functional mode. Every run passed::

    PASS flat timing func slow: setup +33.6 ps, hold +24.6 ps, worst port margin +6.8 ps
    PASS flat timing func fast: setup +232.4 ps, hold +10.1 ps, worst port margin +6.4 ps
    PASS flat timing shift slow: setup +699.4 ps, hold +24.6 ps, worst port margin +6.8 ps
    PASS flat timing shift fast: setup +826.5 ps, hold +10.1 ps, worst port margin +6.4 ps

SRAM clocks
-----------

Each SRAM's clock pins come off the clock before the tree is built, and
``flow/cts.tcl`` then hangs them on a buffer of their own beside the
nearest register leaf, driven from the same branch. That buffer copied the
leaf's cell, a BUFx5 beside banks 0 and 2 and a BUFx8 beside bank 1. The
two clock pins load 50 fF, so the BUFx5 gave them a 121 ps edge at the slow
corner and 77 ps at the typical one, and clocked every SRAM well after the
registers around it. Which bank is latest depends on the leaf that happens
to be nearest. In this build it is bank 0 on the routed layout and bank 2
after the tree (+62 ps at the slow corner), which is the bank seen about
50 ps late before.

In the routed layout, by ``make paths-hpcd_slice`` (skew and slack in ps,
positive skew helping the check):

.. list-table:: Setup at the slow corner
   :header-rows: 1

   * - SRAM
     - clock
     - registers
     - write
     - read
     - read data
   * - bank 0
     - 308.5
     - 248.2 to 251.0
     - +56.8, +134.2
     - +57.5, +223.0
     - −58.6, +476.1
   * - bank 1
     - 290.0
     - 248.2 to 251.0
     - +38.3, +126.9
     - +38.9, +227.6
     - −40.2, +520.6
   * - bank 2
     - 305.3
     - 248.2 to 251.0
     - +54.9, +137.3
     - +54.2, +224.8
     - −55.8, +498.3

.. list-table:: Hold at the fast corner
   :header-rows: 1

   * - SRAM
     - clock
     - registers
     - write
     - read
     - read data
   * - bank 0
     - 158.0
     - 132.9 to 135.6
     - −22.9, +22.8
     - −23.4, +37.3
     - +23.6, +212.6
   * - bank 1
     - 150.4
     - 132.9 to 135.6
     - −16.5, +33.8
     - −16.0, +36.3
     - +15.8, +198.6
   * - bank 2
     - 157.3
     - 132.9 to 135.6
     - −21.9, +38.3
     - −23.4, +36.0
     - +22.6, +211.3

Write covers the enable, address, data and mask pins, read the enable and
address pins, and read data the paths from the read clock to the
registers. The late clock helps setup into the SRAM by 38 to 58 ps, where
more than 120 ps is left anyway, and costs the read data as much out of
more than 470 ps. At the fast corner it costs 16 to 23 ps of hold on every
write and read pin. Sign-off puts the worst of these, bank 0's
``wdata_in[33]`` from ``u_banks.write_data[33]``, at +22.0 ps, 9.2 ps above
the slice's worst hold slack of +12.8 ps. Hold repair met it with hold
buffers on the write data bits (three on the worst of them, 47 ps at the
fast corner), which also lengthen the write setup paths. The path from the read data back into the
SRAM's own write data, which a flip takes, is not affected (skew 0.6 ps,
slack above +150 ps).

Each SRAM now gets a BUFx12f, the cell of the tree's branches, instead of
a copy of its leaf's cell. The clock tree stage was run by hand on a copy
of ``build/hpcd_slice/place.odb`` with the changed script, four threads,
and the scratch copy was taken on through routing and finishing with the
committed scripts. The same steps with the committed ``cts.tcl`` gave a
``final.odb`` identical to the build's, so the two layouts differ by the
change alone. BUFx16f was taken through routing as well. It clocked the
SRAMs about 2 ps earlier than BUFx12f, and its slice ended at +33.5 ps of
setup on the same decoder path, which the SRAM clock does not touch. That
path moved by about 5 ps either way between the three runs, which differ
only at the SRAM clocks, so the slice's setup figure below is no gain of
the change. BUFx12f, the cell of
the tree's branches, was kept.

.. list-table:: Routed slice, committed and changed SRAM clock buffer (router's extraction)
   :header-rows: 1

   * - figure
     - committed
     - BUFx12f
   * - SRAM clock after the registers, slow (banks 0, 1, 2)
     - +56.8, +38.3, +54.9
     - +14.9, +18.1, +11.3
   * - the same, fast
     - +22.9, +16.5, +21.9
     - +6.1, +7.3, +5.1
   * - SRAM clock pin slew, typical
     - 77.0, 53.1, 77.0
     - 38.5, 38.3, 38.4
   * - SRAM clock pin slew, slow
     - 121.4, 81.3, 121.2
     - 57.1, 57.0, 57.0
   * - write setup slack, slow
     - +134.2, +126.9, +137.3
     - +183.8, +204.3, +207.0
   * - read setup slack, slow
     - +223.0, +227.6, +224.8
     - +284.8, +399.7, +359.7
   * - read data setup slack, slow
     - +476.1, +520.6, +498.3
     - +520.2, +544.3, +542.7
   * - write hold slack, fast
     - +22.8, +33.8, +38.3
     - +20.2, +27.7, +29.8
   * - read hold slack, fast
     - +37.3, +36.3, +36.0
     - +35.0, +27.0, +29.7
   * - slice setup, slow
     - +38.8
     - +43.6
   * - slice hold, fast
     - +8.5
     - +8.7
   * - hold buffers
     - 2,123
     - 1,828
   * - cells, cell area
     - 32,198, 4,438.7 um2
     - 31,940, 4,388.5 um2
   * - router DRC
     - 0
     - 0

After the tree alone (estimated parasitics), the SRAMs were clocked 58, 39
and 62 ps after their registers at the slow corner and 15 to 19 ps after
them with BUFx12f, and bank 2's worst write hold went from +17.5 ps to
+25.4 ps. On the routed layout the write and read hold slack stays between
+20 and +38 ps, because hold repair pads every path only to its margin.
The change therefore shows as 295 fewer hold buffers and 50 to 170 ps more
setup slack on the SRAM pins, with the SRAM clocked within 19 ps of its
registers at both corners.

Not run
-------

The changed SRAM clock buffer is judged by the sign-off command only in the
whole runs of r10, which also give the final slack of every level. The
command's clock check takes the register clock pins that its timing facts
list as sinks, and the SRAM pins are not among them, so the SRAM's clock
edge is held to no limit there. The SRAM has a typical view only, so every
SRAM figure is an estimate.
