Timing baseline
===============

This record gives the setup timing of every level in functional mode at the
slow corner, as the starting point for a faster speed grade, and estimates the
shortest period that each level could meet. Nothing in the design was changed
for it. Release 1.2 changes only the top's RTL (REVISION and STATUS in the
register ring), and its slice and crossbar are the same files as in release
1.1. The figures are those of run r15, the base sign-off of release 1.2
from a clean checkout of commit 0c6aaa0. The partitions' layouts are r14's
to the byte, and their sign-off runs in r15 give every endpoint the same
slack as r14's. The top was laid out again, and its worst paths changed.

Every table below was written by ``scripts/timing_baseline.py`` from r15's
sign-off reports (``build/signoff/LEVEL/timing/func/SS``), from the path
reports of ``flow/timing_baseline.tcl`` on r15's routed layouts, and from
flat timing run on r15's build, all by ``make timing-baseline``.

Method
------

Slack is the sign-off command's. Its ``sta.tsv`` holds the worst slack of
every setup endpoint over all path groups, and the ten smallest of each level
are taken from it. The command's ``setup.rpt`` lists five paths per group,
which does not cover ten, and shows no wire delay. Each of the ten paths was
therefore timed again from its startpoint to its endpoint on the level's
routed layout with the router's extraction, with the input pins shown, by
``flow/timing_baseline.tcl``. Where ``setup.rpt`` holds the same path, the
script checks that both list the same cells. The router's slack is 4 to 15 ps
below sign-off's in the partitions, as in the record of r09 (Timing limits at
every level), and 2 to 6 ps above it in the top.

The steps were as follows, with ``BUILD`` the build folder of r15,
``SIGNOFF`` its sign-off folder, and ``PATHS`` and ``FLAT`` scratch folders::

    python3 scripts/timing_baseline.py --signoff SIGNOFF --lists PATHS
    make own-flat BUILD=BUILD FLAT_MODES=func FLAT_CORNERS=slow FLAT_OUT=FLAT
    python3 scripts/timing_baseline.py --signoff SIGNOFF --paths PATHS --flat FLAT --out TABLES

After the first, ``flow/timing_baseline.tcl`` was run by the router in the
same way as the flow's layout scripts (``DESIGN_NAME``, ``RESULTS_DIR``,
``FLOW_SETTINGS`` and ``SDC_FILE`` of the level), once per level with
``TIMING_PATHS=PATHS/LEVEL.list`` and ``TIMING_REPORT=PATHS/LEVEL.paths.rpt``,
and once for the top with ``TIMING_FLAT=1``, ``TIMING_CROSSING_COUNT=10`` and
``TIMING_REPORT=PATHS/flat.paths.rpt``. The flat session links every level's
routed netlist and parasitics as flat timing does and lists the worst path to
each endpoint through a partition pin other than the clock and scan pins. The
slack of the paths across the partition pins is that session's.
Flat timing on r15's build gave::

    PASS flat timing func slow: setup +25.7 ps, hold +29.2 ps, worst port margin +25.2 ps

In the tables, stages counts the cells of the data path with the launching
register. Logic depth counts the cells between the launching and the capturing
register as logic gates, buffers (hold buffers included) and inverters. Clock
to output is the launching register's, or the input delay and port for an
input. Wire is the sum of the nets between cells. Skew is the capture less the
launch clock arrival as the check takes them (late launch, early capture, with
the pessimism of the common path given back), so that a negative skew costs
slack. Every figure is in ps.

The script stops with ``FAIL timing baseline`` and a non-zero exit on a
missing report or section, a path or line that it cannot parse, a path whose
stages do not add up to its delay, or a path whose cells differ from the
sign-off report's. Given a copy of the slice's ``setup.rpt`` cut off after
20,000 bytes, it stopped with::

    FAIL timing baseline: .../hpcd_slice/timing/func/SS/setup.rpt, path 7: path without startpoint, endpoint or slack

Slice
-----

.. list-table:: hpcd_slice, ten worst setup endpoints, func, SS (ps)
   :header-rows: 1

   * - #
     - slack
     - router
     - startpoint
     - endpoint
     - family
     - stages
     - logic + buf + inv
     - clock to output
     - logic
     - buf, inv
     - wire
     - setup
     - skew
     - in setup.rpt
   * - 1
     - +48.6
     - +39.0
     - ``g_decoder[0].u_decoder.stage4_locator_second[8]``
     - ``g_decoder[0].u_decoder.out_position1[6]``
     - A
     - 15
     - 11 + 0 + 3
     - 160.6
     - 569.3
     - 87.6
     - 5.4
     - 30.3
     - -20.8
     - yes
   * - 2
     - +48.6
     - +38.3
     - ``word_addr[6]``
     - ``u_fold.stage_partial[55]``
     - B
     - 15
     - 10 + 0 + 4
     - 96.2
     - 546.5
     - 169.8
     - 7.0
     - 40.0
     - -15.4
     - yes
   * - 3
     - +49.4
     - +43.1
     - ``g_decoder[1].u_decoder.stage1_component[1]``
     - ``g_decoder[1].u_decoder.stage2_own_locator[2]``
     - C
     - 17
     - 14 + 0 + 2
     - 109.0
     - 660.3
     - 55.6
     - 3.3
     - 34.3
     - -7.3
     - yes
   * - 4
     - +53.7
     - +48.4
     - ``g_decoder[0].u_decoder.stage1_component[0]``
     - ``g_decoder[0].u_decoder.stage2_own_locator[0]``
     - C
     - 17
     - 13 + 0 + 3
     - 99.3
     - 631.5
     - 89.9
     - 2.5
     - 33.7
     - -7.7
     - yes
   * - 5
     - +54.8
     - +43.4
     - ``g_decoder[0].u_decoder.stage3_syndrome1[7]``
     - ``g_decoder[0].u_decoder.stage4_failed``
     - D
     - 14
     - 10 + 0 + 3
     - 96.2
     - 604.5
     - 122.4
     - 3.0
     - 34.9
     - -8.6
     - yes
   * - 6
     - +55.9
     - +40.7
     - ``g_decoder[1].u_decoder.stage1_component[3]``
     - ``g_decoder[1].u_decoder.stage2_own_locator[3]``
     - C
     - 17
     - 13 + 0 + 3
     - 97.8
     - 638.3
     - 90.7
     - 2.5
     - 35.7
     - -7.2
     - no
   * - 7
     - +61.6
     - +50.6
     - ``g_decoder[1].u_decoder.stage4_locator_second[0]``
     - ``g_decoder[1].u_decoder.out_position1[2]``
     - A
     - 16
     - 10 + 0 + 5
     - 84.2
     - 538.4
     - 193.8
     - 8.5
     - 32.1
     - -5.4
     - no
   * - 8
     - +63.5
     - +49.4
     - ``g_decoder[1].u_decoder.stage4_locator_first[0]``
     - ``g_decoder[1].u_decoder.out_position0[7]``
     - E
     - 17
     - 10 + 0 + 6
     - 91.4
     - 504.7
     - 216.4
     - 7.1
     - 37.2
     - -6.9
     - no
   * - 9
     - +64.7
     - +57.2
     - ``g_decoder[0].u_decoder.stage1_component[1]``
     - ``g_decoder[0].u_decoder.stage2_own_locator[3]``
     - C
     - 19
     - 14 + 0 + 4
     - 108.5
     - 602.7
     - 99.4
     - 3.6
     - 34.1
     - -7.6
     - no
   * - 10
     - +64.7
     - +57.9
     - ``slice_id[1]``
     - ``u_fold.stage_partial[64]``
     - B
     - 11
     - 8 + 2 + 1
     - 0.0
     - 465.6
     - 91.5
     - 8.8
     - 29.9
     - n/a
     - yes

.. list-table:: hpcd_slice, endpoint families by worst setup slack, func, SS
   :header-rows: 1

   * - family
     - endpoints
     - worst slack (ps)
     - period needed (ps)
     - worst from
     - endpoints within 100 ps of the worst
   * - A
     - ``g_decoder[*].u_decoder.out_position1[*]``
     - +48.6
     - 892.4
     - ``g_decoder[*].u_decoder.stage4_locator_second[*]``
     - 16
   * - B
     - ``u_fold.stage_partial[*]``
     - +48.6
     - 892.4
     - ``word_addr[*]``
     - 251
   * - C
     - ``g_decoder[*].u_decoder.stage2_own_locator[*]``
     - +49.4
     - 891.6
     - ``g_decoder[*].u_decoder.stage1_component[*]``
     - 17
   * - D
     - ``g_decoder[*].u_decoder.stage4_failed``
     - +54.8
     - 886.2
     - ``g_decoder[*].u_decoder.stage3_syndrome1[*]``
     - 2
   * - E
     - ``g_decoder[*].u_decoder.out_position0[*]``
     - +63.5
     - 877.5
     - ``g_decoder[*].u_decoder.stage4_locator_first[*]``
     - 12
   * - F
     - ``u_syndromes.g_decoding[*].value[*]``
     - +67.3
     - 873.7
     - ``fold_position_in[*]``
     - 643

The slice is limited by logic depth in two places at once, 892.4 ps each. The
decoder's stages (families A, C, D and E) pass 14 to 19 cells, nearly
all RVT, with 5 ps of wire or less. The launching SDFHx1 of family A drives 15
loads and takes 161 ps. The fold adder (family B) first decodes the row mask
from ``word_addr`` through eight cells (about 400 ps) and then folds the word
through its XOR tree. No SRAM path is near. The worst into an SRAM is
+137.5 ps (``flip_addr_in[4]`` to bank 0's ``wmask_in[17]``, behind two hold
buffers) and the worst out of one is +469.5 ps. Both are estimates, because
the SRAM has a typical view only.

Crossbar
--------

.. list-table:: hpcd_xbar, ten worst setup endpoints, func, SS (ps)
   :header-rows: 1

   * - #
     - slack
     - router
     - startpoint
     - endpoint
     - family
     - stages
     - logic + buf + inv
     - clock to output
     - logic
     - buf, inv
     - wire
     - setup
     - skew
     - in setup.rpt
   * - 1
     - +35.9
     - +26.8
     - ``g_lane[4].u_lane.read_select[1]``
     - ``g_bank[1].u_bank.winner_component[6]``
     - A
     - 23
     - 18 + 1 + 3
     - 111.6
     - 605.0
     - 94.9
     - 10.1
     - 37.9
     - -26.7
     - yes
   * - 2
     - +37.2
     - +25.7
     - ``g_lane[4].u_lane.read_select[1]``
     - ``g_bank[1].u_bank.winner_time[0]``
     - B
     - 22
     - 17 + 0 + 4
     - 111.6
     - 596.4
     - 108.3
     - 9.4
     - 35.8
     - -25.8
     - yes
   * - 3
     - +37.9
     - +28.4
     - ``g_lane[4].u_lane.read_select[1]``
     - ``g_bank[1].u_bank.winner_component[3]``
     - A
     - 23
     - 18 + 1 + 3
     - 111.6
     - 602.3
     - 94.9
     - 11.8
     - 38.4
     - -25.6
     - yes
   * - 4
     - +39.2
     - +29.4
     - ``g_lane[4].u_lane.read_select[1]``
     - ``g_bank[0].u_bank.winner_word[3]``
     - C
     - 21
     - 17 + 0 + 3
     - 111.6
     - 636.1
     - 78.8
     - 9.9
     - 21.6
     - -25.5
     - yes
   * - 5
     - +39.3
     - +29.5
     - ``g_lane[4].u_lane.read_select[1]``
     - ``g_bank[1].u_bank.winner_position[1]``
     - D
     - 23
     - 18 + 1 + 3
     - 111.6
     - 600.8
     - 94.9
     - 11.7
     - 38.4
     - -26.1
     - yes
   * - 6
     - +40.5
     - +33.6
     - ``g_lane[1].u_lane.slot_valid[2]``
     - ``g_bank[2].u_bank.winner_component[1]``
     - A
     - 22
     - 19 + 0 + 2
     - 78.7
     - 675.0
     - 49.1
     - 17.7
     - 34.0
     - -24.7
     - no
   * - 7
     - +40.5
     - +34.2
     - ``g_lane[7].u_lane.slot_valid[1]``
     - ``g_bank[2].u_bank.winner_bit[1]``
     - E
     - 23
     - 18 + 1 + 3
     - 74.8
     - 619.7
     - 119.1
     - 11.5
     - 24.4
     - -29.3
     - no
   * - 8
     - +41.0
     - +31.7
     - ``g_lane[4].u_lane.read_select[1]``
     - ``g_bank[1].u_bank.winner_component[2]``
     - A
     - 23
     - 17 + 1 + 4
     - 111.6
     - 590.9
     - 106.2
     - 11.6
     - 34.9
     - -26.1
     - no
   * - 9
     - +41.3
     - +31.6
     - ``g_lane[4].u_lane.read_select[1]``
     - ``g_bank[1].u_bank.winner_position[5]``
     - D
     - 23
     - 17 + 1 + 4
     - 111.6
     - 588.6
     - 107.7
     - 11.5
     - 35.8
     - -26.1
     - no
   * - 10
     - +41.4
     - +34.3
     - ``g_lane[1].u_lane.slot_valid[2]``
     - ``g_bank[2].u_bank.winner_word[2]``
     - C
     - 22
     - 19 + 0 + 2
     - 78.7
     - 691.7
     - 49.1
     - 12.3
     - 20.7
     - -26.1
     - no

.. list-table:: hpcd_xbar, endpoint families by worst setup slack, func, SS
   :header-rows: 1

   * - family
     - endpoints
     - worst slack (ps)
     - period needed (ps)
     - worst from
     - endpoints within 100 ps of the worst
   * - A
     - ``g_bank[*].u_bank.winner_component[*]``
     - +35.9
     - 905.1
     - ``g_lane[*].u_lane.read_select[*]``
     - 32
   * - B
     - ``g_bank[*].u_bank.winner_time[*]``
     - +37.2
     - 903.8
     - ``g_lane[*].u_lane.read_select[*]``
     - 28
   * - C
     - ``g_bank[*].u_bank.winner_word[*]``
     - +39.2
     - 901.8
     - ``g_lane[*].u_lane.read_select[*]``
     - 28
   * - D
     - ``g_bank[*].u_bank.winner_position[*]``
     - +39.3
     - 901.7
     - ``g_lane[*].u_lane.read_select[*]``
     - 32
   * - E
     - ``g_bank[*].u_bank.winner_bit[*]``
     - +40.5
     - 900.5
     - ``g_lane[*].u_lane.slot_valid[*]``
     - 24
   * - F
     - ``g_lane[*].u_lane.slot_valid[*]``
     - +41.5
     - 899.5
     - ``g_lane[*].u_lane.slot_valid[*]``
     - 24

The crossbar is limited by the arbiter's pick, 21 to 23 cells from a lane's
``read_select`` or ``slot_valid`` to a bank's winner register. On the worst
path the head multiplexer takes about 180 ps, the age and stale test about
205 ps, and the request, round robin and winner multiplexer the remaining
330 ps. Its cells are already mostly LVT and SLVT. The winner registers sit
behind the bank's clock gate, so every path of the family loses 25 to 29 ps
to skew, as r09 found.

Top
---

.. list-table:: hpcd_top, ten worst setup endpoints, func, SS (ps)
   :header-rows: 1

   * - #
     - slack
     - router
     - startpoint
     - endpoint
     - family
     - stages
     - logic + buf + inv
     - clock to output
     - logic
     - buf, inv
     - wire
     - setup
     - skew
     - in setup.rpt
   * - 1
     - +99.0
     - +101.3
     - ``in_valid``
     - ``u_ingress.word_data[138]``
     - A
     - 10
     - 2 + 8 + 0
     - 377.3
     - 65.9
     - 274.0
     - 9.2
     - 17.9
     - -67.5
     - yes
   * - 2
     - +99.5
     - +101.8
     - ``in_valid``
     - ``u_ingress.word_data[140]``
     - A
     - 10
     - 2 + 8 + 0
     - 377.3
     - 66.0
     - 273.5
     - 9.2
     - 17.9
     - -67.4
     - yes
   * - 3
     - +100.8
     - +103.1
     - ``in_valid``
     - ``u_ingress.word_data[141]``
     - A
     - 9
     - 2 + 7 + 0
     - 377.3
     - 66.2
     - 269.5
     - 9.3
     - 19.4
     - -68.2
     - yes
   * - 4
     - +100.8
     - +103.0
     - ``in_valid``
     - ``u_ingress.word_data[146]``
     - A
     - 9
     - 2 + 7 + 0
     - 377.3
     - 66.5
     - 269.6
     - 9.5
     - 19.4
     - -67.8
     - yes
   * - 5
     - +101.0
     - +103.0
     - ``in_valid``
     - ``u_ingress.word_data[145]``
     - A
     - 9
     - 2 + 7 + 0
     - 377.3
     - 66.3
     - 269.5
     - 9.5
     - 19.4
     - -67.9
     - yes
   * - 6
     - +101.4
     - +103.6
     - ``in_valid``
     - ``u_ingress.word_data[144]``
     - A
     - 9
     - 2 + 7 + 0
     - 377.3
     - 66.0
     - 269.3
     - 9.4
     - 19.5
     - -67.8
     - no
   * - 7
     - +101.7
     - +103.8
     - ``in_valid``
     - ``u_ingress.word_data[135]``
     - A
     - 9
     - 2 + 7 + 0
     - 377.3
     - 66.3
     - 269.7
     - 9.1
     - 19.4
     - -67.5
     - no
   * - 8
     - +101.7
     - +104.0
     - ``in_valid``
     - ``u_ingress.word_data[142]``
     - A
     - 9
     - 2 + 7 + 0
     - 377.3
     - 65.9
     - 269.5
     - 9.4
     - 19.4
     - -67.7
     - no
   * - 9
     - +102.2
     - +104.5
     - ``in_valid``
     - ``u_ingress.word_data[143]``
     - A
     - 9
     - 2 + 7 + 0
     - 377.3
     - 65.5
     - 269.1
     - 9.4
     - 19.4
     - -67.7
     - no
   * - 10
     - +103.4
     - +109.7
     - ``in_valid``
     - ``u_ingress.word_data[105]``
     - A
     - 9
     - 2 + 7 + 0
     - 377.3
     - 74.2
     - 284.6
     - 8.5
     - 16.6
     - -42.1
     - no

.. list-table:: hpcd_top, endpoint families by worst setup slack, func, SS
   :header-rows: 1

   * - family
     - endpoints
     - worst slack (ps)
     - period needed (ps)
     - worst from
     - endpoints within 100 ps of the worst
   * - A
     - ``u_ingress.word_data[*]``
     - +99.0
     - 842.0
     - ``in_valid``
     - 242
   * - B
     - ``scan_out[*]``
     - +105.3
     - 835.7
     - ``u_slice2/scan_out[*]``
     - 20
   * - C
     - ``u_slice1/scan_in[*]``
     - +128.8
     - 812.2
     - ``scan_in[*]``
     - 4
   * - D
     - ``u_slice2/scan_in[*]``
     - +136.4
     - 804.6
     - ``scan_in[*]``
     - 4
   * - E
     - ``u_slice3/scan_in[*]``
     - +141.0
     - 800.0
     - ``scan_in[*]``
     - 4
   * - F
     - ``u_scheduler.pop``
     - +154.8
     - 786.2
     - ``u_scheduler.now[*]``
     - 1

The top is limited by fan-out through buffers rather than by logic.
``in_valid`` clears all 256 bits of ``word_data`` through 7 or 8 buffers
(about 270 ps) after its 376 ps input delay, and the check takes the ingress
registers' clock 42 to 68 ps earlier than the mean clock arrival from which
the input delay counts. The scan outputs against the 424 ps output budget in
functional mode follow, and then the scan inputs at the partitions' pins.
The reset fan-out of ``egress_rst_n``, which limited the top of r14 at
868.4 ps, now needs 772.7 ps at most (``u_egress.sof_line``).

Across the partition pins
-------------------------

.. list-table:: worst setup paths across a partition pin, flat, func, SS (ps)
   :header-rows: 1

   * - #
     - slack
     - startpoint
     - endpoint
     - use of each side's budget
     - skew
   * - 1
     - +200.8
     - ``u_slice2/stat_zero``
     - ``u_scheduler.zero[2]``
     - u_slice2 96 of 313, top 562 of 600
     - -53.9
   * - 2
     - +236.9
     - ``u_slice1/u_banks.egr_data[63]``
     - ``u_egress.return_data[127]``
     - u_slice1 105 of 313, top 497 of 600
     - -73.7
   * - 3
     - +260.8
     - ``u_slice1/u_banks.egr_data[30]``
     - ``u_egress.return_data[94]``
     - u_slice1 95 of 313, top 487 of 600
     - -70.4
   * - 4
     - +277.2
     - ``u_slice1/u_banks.egr_data[46]``
     - ``u_egress.return_data[110]``
     - u_slice1 103 of 313, top 459 of 600
     - -73.7
   * - 5
     - +290.0
     - ``u_slice1/u_banks.egr_data[42]``
     - ``u_egress.return_data[106]``
     - u_slice1 94 of 313, top 457 of 600
     - -72.1
   * - 6
     - +291.0
     - ``u_slice1/u_banks.egr_data[50]``
     - ``u_egress.return_data[114]``
     - u_slice1 94 of 313, top 462 of 600
     - -66.0
   * - 7
     - +292.3
     - ``u_slice1/u_banks.egr_data[60]``
     - ``u_egress.return_data[124]``
     - u_slice1 100 of 313, top 448 of 600
     - -72.9
   * - 8
     - +296.3
     - ``u_slice1/u_banks.egr_data[49]``
     - ``u_egress.return_data[113]``
     - u_slice1 99 of 313, top 444 of 600
     - -73.7
   * - 9
     - +297.5
     - ``u_slice1/u_banks.egr_data[40]``
     - ``u_egress.return_data[104]``
     - u_slice1 97 of 313, top 447 of 600
     - -71.9
   * - 10
     - +300.7
     - ``u_slice1/u_banks.egr_data[47]``
     - ``u_egress.return_data[111]``
     - u_slice1 101 of 313, top 437 of 600
     - -73.7

.. list-table:: port groups with the least late margin, flat, func, SS (ps)
   :header-rows: 1

   * - instance
     - direction
     - ports
     - late margin
     - at
     - group
   * - u_xbar
     - out
     - 176
     - +123.7
     - ``s0_flip_valid``
     - ``s*_fold_* s*_flip_*``
   * - u_slice0
     - out
     - 48
     - +136.0
     - ``cor_valid[1]``
     - ``cor_valid* cor_component* cor_position* cor_time*``
   * - u_slice2
     - out
     - 48
     - +136.1
     - ``cor_valid[1]``
     - ``cor_valid* cor_component* cor_position* cor_time*``
   * - u_slice1
     - out
     - 48
     - +139.4
     - ``cor_valid[1]``
     - ``cor_valid* cor_component* cor_position* cor_time*``
   * - u_slice3
     - out
     - 48
     - +145.5
     - ``cor_valid[1]``
     - ``cor_valid* cor_component* cor_position* cor_time*``
   * - u_xbar
     - out
     - 8
     - +147.5
     - ``s2_cor_credit[1]``
     - ``s*_cor_credit*``

The worst path across a partition pin is slice 2's ``stat_zero`` into the
scheduler. Slice 2 uses 96 of the 313 ps that its budget leaves inside, the
top uses 562 of the 600 ps outside, and the clocks cost another 54 ps as
timed. It needs 941 - 200.8 = 740.2 ps. Slice 1's egress return, which flies
over slice 0 on M7 to the first egress station, follows at 704.1 ps with 497
ps on the top's side. The crossbar's flips and folds have the least late
margin of any port group (+123.7 ps at ``s0_flip_valid``). The scan pins were
left out, because they carry no data in functional mode. The top's own timing
of them is in its family B.

Shortest period
---------------

.. list-table:: shortest period of each level with the RTL as it is (ps)
   :header-rows: 1

   * - level
     - worst slack
     - period as routed
     - LVT gain, worst path
     - period, ten worst in LVT
     - SLVT gain, worst path
     - period, ten worst in SLVT
   * - hpcd_slice
     - +48.6
     - 941 - 48.6 = 892.4
     - 166.0
     - 807.2
     - 284.4
     - 720.2
   * - hpcd_xbar
     - +35.9
     - 941 - 35.9 = 905.1
     - 23.5
     - 892.7
     - 93.2
     - 821.1
   * - hpcd_top
     - +99.0
     - 941 - 99.0 = 842.0
     - 48.4
     - 793.5
     - 91.7
     - 750.3

A level meets 941 ps less its worst slack, because the slack already holds
the 28 ps uncertainty. On the router's extraction the slice's worst path
takes 822.9 ps of data path, 30.3 ps setup, 20.8 ps skew and 28 ps
uncertainty, 902.0 ps in all. Repair can still swap cells. LVT, which the
specification does not limit, has 0.75 to 0.81 of RVT's delay at the slow
corner in the kit's Liberty tables, and SLVT 0.61 to 0.68, which may take
32% of the cells (1.2% in the slice, 3.8% in the crossbar and 6.7% in the
top, counted in r15's routed netlists). The columns assume that every RVT
cell of the ten worst paths takes LVT, or every RVT and LVT cell SLVT, so they
bound what repair can give, and the leakage that it costs is not estimated.
The crossbar limits the block at 905.1 ps as routed and at about 893 ps with
LVT.

Below about 848 ps the partitions' port budgets of 600 ps no longer fit. The
worst port paths inside a partition need 247 ps (slice ``fold_position`` to
``fold_position_in``, 941 - 600 - 94.0) and 248 ps (crossbar
``s1_cor_component`` to ``input_component``), so the budgets must be derived
again for a shorter period.

Pipeline changes
----------------

The word latency of 270 cycles has no cycle to spare, and the frame slot is
128 cycles. A change that adds a cycle to the decoder or between acceptance and
fold, or takes the spare cycle of the ingress or the egress, must therefore end
the decode window one cycle earlier. The window then has 114 read cycles
instead of 115, 3.56 passes of decoder 0 at 2 decoders instead of 3.59, and
``stat_passes`` still reaches 4. The costs of several such changes add. Each
of B, C and X2 below also moves the ages at which corrections are decided or
their folds land, so the specification's history and drop rule must be
derived again for it. The periods are the next family's need (941 ps less its
slack, without repair) and are estimates until a change is built.

Slice:

* A. The ingress sends the slot offset one station ahead of the word, which
  the free-running slots allow, and the slice registers the fold's row mask in
  4+k beside the word. The mask decode (about 400 ps of family B) moves into
  the cycle before, and no path gains a cycle. Alone it gives nothing, because
  the decoder needs 892.4 ps too.
* B. A sixth decoder stage, with the locator arithmetic spread over six
  stages instead of five (read to issue 7 cycles, one read cycle less). Five
  sixths of family A's 662 ps of logic and wire leaves about 782 ps. With A and
  B the slice needs 873.7 ps for family F, the fold into the decoding set, in
  which ``fold_position_in`` is decoded into a component select (about 250 ps)
  before the H(j) select and the XOR of both fold ports.
* C. The fold component decoded in a stage of its own (fold input register in
  t+11, select register in t+12, fold visible in t+13), one read cycle less.
  The folds then land in I+7 with the bank write, so the correction path still
  uses 7 of its 8 cycles. With A, B and C the slice needs 847.0 ps with the
  present port budgets, and 833.3 ps with budgets derived again (the lanes'
  stages from the component schedule). The static ``slice_id`` bound needs
  850.5 ps if it stays one period. The SRAM write mask follows at 803.5 ps
  (estimate).

Crossbar:

* X1. Each lane keeps its head in the first entry, shifting on a pop, and a
  stale flag for each entry registered a cycle ahead from the next window
  cycle. The head multiplexer and the age test (about 385 ps) leave the pick,
  and no path gains a cycle. The pick then needs about 520 ps. The lane
  control families (``slot_valid``, ``read_select``, ``winner_age``, 897 to
  900 ps) contain the same head and age logic and are taken to fall with it,
  which the change must confirm. The decision then limits at 882.2 ps
  (``stat_accepted`` from ``winner_position``, and the winner clock gate's
  enable from ``winner_age`` at 881.6 ps).
* X2. The decision split over two cycles, which takes the correction path's
  spare cycle (bank write at I+8, and the folds at I+8 too with C) and a read
  cycle. The history compare must then also see the decision still in flight.
  With X1 and X2 the crossbar needs 869.5 ps (``cor_credit``), or 860.6 ps
  (``fold_position`` from ``accept_position``) if X1 also shortens the credit
  path.

Top:

* T1. ``word_data`` takes ``in_data`` unconditionally, and the first station
  clears the data of an invalid word from the registered ``word_valid``. No
  cycle is added. The top then needs 835.7 ps for the scan outputs in
  functional mode, and 786.2 ps (``u_scheduler.pop``) once the scan ports are
  given a written exception or the chains end at slice pins nearer the top's
  scan pins.
* T2. ``egress_rst_n`` and ``ingress_rst_n`` each copied into one register per
  group of loads (for example one per 64-bit return), fed from the same
  source, so that no reset passes a long buffer tree. No cycle is added. It is
  needed only below 772.7 ps.

Across the partitions:

* E. A fourth egress station on the returns of slices 1 and 2 where they come
  down from M7, taking the spare egress cycle and a read cycle. It is needed
  only below 704.1 ps, and the status flags (740.2 ps) would need a register
  of their own first, which the scheduler would have to allow for. The
  ingress keeps its spare cycle, since its worst crossing (into slice 2) has
  +317.8 ps in flat timing.

As routed and with repair alone, the crossbar sets the block's period
(905.1 ps, and about 893 ps with LVT). With A, B and C in the slice, X1 and X2
in the crossbar, and T1 in the top, the crossbar's credit return limits
the block at 869.5 ps (1.150 GHz), or its fold port stage at 860.6 ps
(1.162 GHz), before repair and within the present port budgets. The window
then has 112 read cycles (3.50 passes of decoder 0), because B, C and X2 each
take one.

Not run
-------

Only functional mode at the slow corner was read.
Hold, shift mode and the other corners were not, and every change above moves
hold paths too. None of the changes was built, and the gains of repair assume
a complete swap of every cell of the listed paths, so every period above
except the as-routed ones is an estimate. The SRAM figures rest on its typical
view and are estimates.
