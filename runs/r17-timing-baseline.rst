Timing baseline of release 1.3
==============================

This record gives the setup timing of every level of release 1.3 in
functional mode at the slow corner, as the starting point for a faster speed
grade, and sets it against release 1.2's baseline (run r15, Timing
baseline). Nothing in the design was changed for it. The figures are those
of run r17, the release build of commit 9281d8e. Every table under Tables
was written by ``scripts/timing_baseline.py`` by ``make timing-baseline`` on
that build, in the way that r15's record describes: the ten worst endpoints
of each level from the sign-off command's ``sta.tsv``, each path timed again
on the routed layout by ``flow/timing_baseline.tcl``, and flat timing across
the partitions.


Before and after
================

====================================  ==============  ==============
figure (ps)                           r15 (1.2)       r17 (1.3)
====================================  ==============  ==============
slice, worst slack                    +48.6           +56.0
slice, period as routed               892.4           885.0
slice, period, ten worst in LVT       807.2           825.3
slice, period, ten worst in SLVT      720.2           746.3
crossbar, worst slack                 +35.9           +35.9
crossbar, period as routed            905.1           905.1
top, worst slack                      +99.0           +32.1
top, period as routed                 842.0           908.9
top, period, ten worst in LVT         793.5           857.8
top, period, ten worst in SLVT        750.3           815.3
worst path across a partition pin     +200.8          +164.6
flat setup, all levels                +25.7           +25.7
====================================  ==============  ==============

The crossbar's layout is r15's, and its paths and periods are the same. The
slice was laid out again with its gated SRAM clocks. Its worst path is still
decoder depth, from ``stage1_component`` into ``stage2_own_locator``
(family A, 885.0 ps), and the fold's row-mask decode from ``slice_id`` into
``u_fold.stage_partial`` follows at 880.1 ps (family B), so the slice's two
limits of r15 stand about 5 ps apart again. No SRAM path is among the ten
worst: the worst SRAM path of the slice has +142.9 ps (run r16, SRAM port
clock gating). The slice's LVT and SLVT columns are higher than r15's,
because a swap gains less on the new worst paths (154.3 and 248.3 ps against
166.0 and 284.4 ps).

The top gave away 66.9 ps. Its worst family is still ``in_valid`` into the
ingress station's ``word_data`` (908.9 ps, 212 endpoints within 100 ps of the
worst), whose fan-out kept placement's repair buffers in this layout. The
top now limits the block as routed, 3.8 ps ahead of the crossbar, where r15's
top had 63 ps to spare on it. Change T1 of r15's record (``word_data`` takes
``in_data`` unconditionally, and the first station clears the data of an
invalid word from the registered ``word_valid``) removes that fan-out from
the path, so with T1 the crossbar limits the block again at 905.1 ps, and
the next top family is slice 2's scan input at 878.6 ps (B), for which
r15's record proposes a written exception on the scan ports.

The worst path across a partition pin is now slice 1's ``egr_data`` into the
top's ``return_data`` (+164.6 ps, 776.4 ps), where r15 had slice 2's
``stat_zero`` at +200.8 ps. The top's half of it uses 601 ps of its 600 ps
budget. Change E of r15's record (a fourth egress station) would take it.

The pipeline changes of r15's record (A, B, C in the slice, X1 and X2 in
the crossbar, T1 and T2 in the top, E across the partitions) keep their
estimates. With A, B, C, X1, X2 and T1, r15's record put the block's limit
at the crossbar's credit return, about 869.5 ps. The crossbar did not
change, but the slice's and the top's paths after those changes were not
estimated again on r17's layouts.


Not run
=======

Only functional mode at the slow corner was read. Hold, shift mode and the
other corners were not. None of the changes was built, and the gains of
repair assume a complete swap of every cell of the listed paths, so every
period except the as-routed ones is an estimate. The SRAM figures rest on
its typical view.


Tables
======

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
     - +56.0
     - +45.6
     - ``g_decoder[0].u_decoder.stage1_component[1]``
     - ``g_decoder[0].u_decoder.stage2_own_locator[3]``
     - A
     - 15
     - 12 + 0 + 2
     - 89.3
     - 653.7
     - 67.5
     - 3.0
     - 23.0
     - -30.9
     - yes
   * - 2
     - +60.9
     - +52.7
     - ``slice_id[1]``
     - ``u_fold.stage_partial[46]``
     - B
     - 12
     - 7 + 3 + 2
     - 0.0
     - 397.9
     - 160.2
     - 12.0
     - 31.9
     - n/a
     - yes
   * - 3
     - +62.9
     - +53.8
     - ``g_decoder[0].u_decoder.stage1_component[1]``
     - ``g_decoder[0].u_decoder.stage2_own_locator[2]``
     - A
     - 16
     - 14 + 0 + 1
     - 89.3
     - 651.7
     - 50.2
     - 2.6
     - 35.1
     - -30.3
     - yes
   * - 4
     - +63.7
     - +53.1
     - ``slice_id[1]``
     - ``u_fold.stage_partial[50]``
     - B
     - 11
     - 6 + 1 + 4
     - 0.0
     - 425.4
     - 132.5
     - 8.8
     - 34.7
     - n/a
     - yes
   * - 5
     - +64.0
     - +55.1
     - ``slice_id[1]``
     - ``u_fold.stage_partial[132]``
     - B
     - 12
     - 9 + 1 + 2
     - 0.0
     - 480.6
     - 79.5
     - 9.5
     - 29.9
     - n/a
     - yes
   * - 6
     - +64.5
     - +54.1
     - ``slice_id[1]``
     - ``u_fold.stage_partial[26]``
     - B
     - 13
     - 8 + 1 + 4
     - 0.0
     - 423.9
     - 123.7
     - 11.6
     - 41.4
     - n/a
     - yes
   * - 7
     - +65.7
     - +55.6
     - ``slice_id[1]``
     - ``u_fold.stage_partial[44]``
     - B
     - 12
     - 9 + 1 + 2
     - 0.0
     - 469.8
     - 79.5
     - 8.1
     - 41.7
     - n/a
     - yes
   * - 8
     - +66.0
     - +56.1
     - ``slice_id[1]``
     - ``u_fold.stage_partial[119]``
     - B
     - 13
     - 8 + 1 + 4
     - 0.0
     - 418.8
     - 130.2
     - 8.5
     - 41.1
     - n/a
     - no
   * - 9
     - +68.8
     - +57.5
     - ``slice_id[1]``
     - ``u_fold.stage_partial[12]``
     - B
     - 11
     - 6 + 1 + 4
     - 0.0
     - 418.3
     - 128.5
     - 8.9
     - 41.5
     - n/a
     - no
   * - 10
     - +70.2
     - +54.1
     - ``slice_id[1]``
     - ``u_fold.stage_partial[98]``
     - B
     - 12
     - 7 + 1 + 4
     - 0.0
     - 427.4
     - 127.0
     - 11.6
     - 34.5
     - n/a
     - no

.. list-table:: hpcd_slice, endpoint families by worst setup slack, func, SS
   :header-rows: 1

   * - family
     - endpoints
     - worst slack (ps)
     - period needed (ps)
     - worst from
     - endpoints within 100 ps of the worst
   * - A
     - ``g_decoder[*].u_decoder.stage2_own_locator[*]``
     - +56.0
     - 885.0
     - ``g_decoder[*].u_decoder.stage1_component[*]``
     - 9
   * - B
     - ``u_fold.stage_partial[*]``
     - +60.9
     - 880.1
     - ``slice_id[*]``
     - 248
   * - C
     - ``word_restart``
     - +74.0
     - 867.0
     - ``ing_restart``
     - 1
   * - D
     - ``g_decoder[*].u_decoder.stage4_failed``
     - +74.1
     - 866.9
     - ``g_decoder[*].u_decoder.stage3_syndrome1[*]``
     - 2
   * - E
     - ``word_valid``
     - +75.4
     - 865.6
     - ``ing_valid``
     - 1
   * - F
     - ``capture``
     - +75.6
     - 865.4
     - ``ing_capture``
     - 1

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
     - +32.1
     - +23.5
     - ``in_valid``
     - ``u_ingress.word_data[236]``
     - A
     - 13
     - 2 + 11 + 0
     - 377.3
     - 73.9
     - 327.2
     - 15.9
     - 18.1
     - -77.1
     - yes
   * - 2
     - +33.5
     - +25.2
     - ``in_valid``
     - ``u_ingress.word_data[233]``
     - A
     - 13
     - 2 + 11 + 0
     - 377.3
     - 74.2
     - 326.6
     - 14.7
     - 17.9
     - -77.1
     - yes
   * - 3
     - +33.7
     - +25.0
     - ``in_valid``
     - ``u_ingress.word_data[215]``
     - A
     - 12
     - 2 + 10 + 0
     - 377.3
     - 75.3
     - 324.4
     - 14.0
     - 20.1
     - -76.9
     - yes
   * - 4
     - +33.7
     - +25.1
     - ``in_valid``
     - ``u_ingress.word_data[216]``
     - A
     - 12
     - 2 + 10 + 0
     - 377.3
     - 75.5
     - 324.1
     - 13.9
     - 20.1
     - -77.0
     - yes
   * - 5
     - +33.9
     - +24.8
     - ``in_valid``
     - ``u_ingress.word_data[222]``
     - A
     - 13
     - 2 + 11 + 0
     - 377.3
     - 68.8
     - 328.5
     - 15.5
     - 20.4
     - -77.7
     - yes
   * - 6
     - +34.2
     - +25.1
     - ``in_valid``
     - ``u_ingress.word_data[221]``
     - A
     - 13
     - 2 + 11 + 0
     - 377.3
     - 69.2
     - 328.3
     - 15.1
     - 20.4
     - -77.6
     - no
   * - 7
     - +34.4
     - +25.4
     - ``in_valid``
     - ``u_ingress.word_data[226]``
     - A
     - 13
     - 2 + 11 + 0
     - 377.3
     - 69.1
     - 327.6
     - 15.5
     - 20.3
     - -77.8
     - no
   * - 8
     - +34.7
     - +26.0
     - ``in_valid``
     - ``u_ingress.word_data[225]``
     - A
     - 13
     - 2 + 11 + 0
     - 377.3
     - 69.2
     - 327.8
     - 15.5
     - 20.1
     - -77.2
     - no
   * - 9
     - +36.8
     - +28.1
     - ``in_valid``
     - ``u_ingress.word_data[253]``
     - A
     - 13
     - 2 + 11 + 0
     - 377.3
     - 68.8
     - 326.0
     - 16.7
     - 19.4
     - -76.8
     - no
   * - 10
     - +37.1
     - +28.0
     - ``in_valid``
     - ``u_ingress.word_data[244]``
     - A
     - 13
     - 2 + 11 + 0
     - 377.3
     - 68.2
     - 325.8
     - 16.4
     - 19.8
     - -77.5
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
     - +32.1
     - 908.9
     - ``in_valid``
     - 212
   * - B
     - ``u_slice2/scan_in[*]``
     - +62.4
     - 878.6
     - ``scan_in[*]``
     - 4
   * - C
     - ``u_egress.return_data[*]``
     - +70.3
     - 870.7
     - ``u_reset_control.egress_rst_n``
     - 48
   * - D
     - ``u_xbar/scan_in[*]``
     - +89.6
     - 851.4
     - ``scan_in[*]``
     - 1
   * - E
     - ``u_slice1/scan_in[*]``
     - +123.6
     - 817.4
     - ``scan_in[*]``
     - 1
   * - F
     - ``u_slice0/scan_in[*]``
     - +127.7
     - 813.3
     - ``scan_in[*]``
     - 2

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
     - +56.0
     - 941 - 56.0 = 885.0
     - 154.3
     - 825.3
     - 248.3
     - 746.3
   * - hpcd_xbar
     - +35.9
     - 941 - 35.9 = 905.1
     - 23.5
     - 892.7
     - 93.2
     - 821.1
   * - hpcd_top
     - +32.1
     - 941 - 32.1 = 908.9
     - 57.0
     - 857.8
     - 99.3
     - 815.3

.. list-table:: worst setup paths across a partition pin, flat, func, SS (ps)
   :header-rows: 1

   * - #
     - slack
     - startpoint
     - endpoint
     - use of each side's budget
     - skew
   * - 1
     - +164.6
     - ``u_slice1/u_banks.egr_data[46]``
     - ``u_egress.return_data[110]``
     - u_slice1 101 of 313, top 601 of 600
     - -46.1
   * - 2
     - +203.0
     - ``u_slice1/u_banks.egr_data[59]``
     - ``u_egress.return_data[123]``
     - u_slice1 103 of 313, top 561 of 600
     - -46.3
   * - 3
     - +220.5
     - ``u_slice1/u_banks.egr_data[52]``
     - ``u_egress.return_data[116]``
     - u_slice1 102 of 313, top 544 of 600
     - -47.0
   * - 4
     - +228.5
     - ``u_ingress.port_data[607]``
     - ``u_slice2/word_data[95]``
     - top 459 of 600, u_slice2 168 of 313
     - -57.1
   * - 5
     - +240.9
     - ``u_ingress.port_data[804]``
     - ``u_slice3/word_data[36]``
     - top 443 of 600, u_slice3 169 of 313
     - -59.9
   * - 6
     - +257.5
     - ``u_ingress.port_data[595]``
     - ``u_slice2/word_data[83]``
     - top 415 of 600, u_slice2 179 of 313
     - -61.4
   * - 7
     - +265.8
     - ``u_slice1/u_banks.egr_data[55]``
     - ``u_egress.return_data[119]``
     - u_slice1 103 of 313, top 498 of 600
     - -46.5
   * - 8
     - +277.3
     - ``u_ingress.port_data[685]``
     - ``u_slice2/word_data[173]``
     - top 402 of 600, u_slice2 171 of 313
     - -62.1
   * - 9
     - +278.2
     - ``u_ingress.port_data[555]``
     - ``u_slice2/word_data[43]``
     - top 399 of 600, u_slice2 178 of 313
     - -57.1
   * - 10
     - +281.6
     - ``u_ingress.port_data[543]``
     - ``u_slice2/word_data[31]``
     - top 401 of 600, u_slice2 171 of 313
     - -59.5

.. list-table:: port groups with the least late margin, flat, func, SS (ps)
   :header-rows: 1

   * - instance
     - direction
     - ports
     - late margin
     - at
     - group
   * - u_slice2
     - in
     - 288
     - +88.2
     - ``ing_data[95]``
     - ``ing_*``
   * - u_slice3
     - in
     - 288
     - +103.9
     - ``ing_data[36]``
     - ``ing_*``
   * - u_xbar
     - out
     - 176
     - +128.2
     - ``s0_fold_valid[0]``
     - ``s*_fold_* s*_flip_*``
   * - u_slice3
     - out
     - 64
     - +140.9
     - ``egr_data[7]``
     - ``egr_*``
   * - u_slice1
     - out
     - 64
     - +146.1
     - ``egr_data[7]``
     - ``egr_*``
   * - u_slice2
     - out
     - 48
     - +147.3
     - ``cor_valid[1]``
     - ``cor_valid* cor_component* cor_position* cor_time*``

Flat timing: ``PASS flat timing func slow: setup +25.7 ps, hold +29.9 ps, worst port margin +26.7 ps``
