Timing baseline of release 1.4
==============================

This record gives the setup timing of every level of release 1.4 in
functional mode at the slow corner, at the core period of 0.8696 ns, and sets
it against release 1.3's baseline (run r17, Timing baseline of release 1.3).
Nothing in the design was changed for it. The figures are those of run r21,
the release build of commit 0894732. Every table under Tables was written by
``make timing-baseline`` on that build, in the way that r15's record
describes, with ``scripts/timing_baseline.py`` of commit 0c060d0. The script
of commit 0894732 stopped on the top's scan outputs, which start at a
slice's ``scan_out`` pin that the router's report names by the slice's
instance::

    FAIL timing baseline: hpcd_top: no path detail for u_slice1/scan_out[3] to scan_out[7]; run the session on the path list first

and commit 0c060d0 finds such a path by its instance. Commit 5abab14 before it
compares a port path's cells with the sign-off report's from the port on,
because the clock path ahead of an input delay ends at whichever register
each session takes for the mean clock arrival.


Before and after
================

r17's slacks are taken at 941 ps and r21's at 869.6 ps.

====================================  ==============  ==============
figure (ps)                           r17 (1.3)       r21 (1.4)
====================================  ==============  ==============
slice, worst slack                    +56.0           +28.2
slice, period as routed               885.0           841.4
slice, period, ten worst in LVT       825.3           796.6
slice, period, ten worst in SLVT      746.3           770.2
crossbar, worst slack                 +35.9           +40.5
crossbar, period as routed            905.1           829.1
crossbar, period, ten worst in LVT    892.7           823.6
crossbar, period, ten worst in SLVT   821.1           751.9
top, worst slack                      +32.1           +83.5
top, period as routed                 908.9           786.1
top, period, ten worst in LVT         857.8           779.6
top, period, ten worst in SLVT        815.3           766.2
worst path across a partition pin     +164.6          +167.6
flat setup, all levels                +25.7           +27.6
flat, worst port margin               +26.7           +3.6
====================================  ==============  ==============

The core period is now 0.8696 ns, so a level meets 869.6 ps less its worst
slack, and the shortest period columns under Tables are 0.8696 ns less slack
where r17's were 0.941 ns less slack. The partitions were repaired at the new
period with the RTL of release 1.3 (run r18, Speed grade of 1.15 GHz), and
the limits of r17's layouts went with it. The slice's decoder depth (885.0 ps
in r17) is no longer among its six worst families, and the crossbar's pick
now needs 829.1 ps instead of 905.1 ps. Its worst path is still the pick
into ``winner_component``, now from ``slot_valid`` (family A, +40.5 ps).

The slice's ten worst endpoints and all six of its families are now input
ports, timed against the 0.56 ns input budget, which leaves 281.6 ps inside
the slice. ``ing_data`` into ``word_data`` (family A, +28.2 ps, all 256 bits
within 100 ps) passes a port buffer and four or five hold buffers, about
190 ps in all. The hold buffers are there because the slice's inputs are
checked for hold with a minimum input delay of zero, and ``ing_data[135]``
still has only +12.1 ps of hold at FF. A cell swap gains little on such a
path (44.9 ps with LVT, 72.2 ps with SLVT), so the slice's SLVT column is
above r17's. In flat timing the same pins have at least +71.4 ps of late
margin (slice 1's ``ing_data[105]``), and the block's worst flat setup path
runs from slice 1's decoder through its scan chain's last flop to the top's
``scan_out[7]`` (+27.6 ps).

In the top, T1 takes ``in_data`` into ``word_data`` unconditionally, so
``in_valid`` no longer drives the 256 data registers. r17's family A
(908.9 ps) is gone, and ``in_data`` into ``word_data`` now needs 764.0 ps
(family C), through a port buffer and its hold buffers. T2 copies the core
reset into one register per group of ingress and egress loads, and the
returns no longer start at ``u_reset_control.egress_rst_n`` (r17's family C,
870.7 ps). The scan exception, a setup false path from the scan inputs in
functional mode with its written reason, removes r17's families B, D, E and
F (slice 2's scan input needed 878.6 ps). The top's worst endpoints are now
its scan outputs, launched at slice 1's ``scan_out`` pins and timed in
functional mode against the data ports' output budget (family A, +83.5 ps),
and the returns from ``u_egress.valid_line`` (family B, +103.0 ps).

The crossbar's tree is built without timing-driven buffers (163 buffers
against r17's 237) to meet its power goal. Its worst path has -17.5 ps of
skew against -26.7 ps in r17, and the crossbar keeps +40.5 ps.

The worst path across a partition pin is now the ingress into slice 2's
``word_data`` (+167.6 ps, 435 of the top's 560 ps and 190 of the slice's
282 ps). The least port margin in flat timing is at the slices' ``egr_*``
outputs, +3.6 ps at slice 0's ``egr_data[57]`` of the 141.6 ps that the
0.7 ns output budget leaves inside the slice, and +8.4 to +15.8 ps at the
other three. As routed, the slice limits the block at 841.4 ps on its input
budget, and flat timing at 842.0 ps on the path to the top's ``scan_out[7]``.


Not run
=======

Only functional mode at the slow corner was read. Hold, shift mode and the
other corners were not. The gains of repair assume a complete swap of every
cell of the listed paths, so every period except the as-routed ones is an
estimate. The SRAM figures rest on its typical view.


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
     - +28.2
     - +26.3
     - ``ing_data[180]``
     - ``word_data[180]``
     - A
     - 6
     - 0 + 6 + 0
     - 562.0
     - 0.0
     - 195.1
     - 0.9
     - 17.7
     - -39.6
     - yes
   * - 2
     - +29.1
     - +27.4
     - ``ing_data[203]``
     - ``word_data[203]``
     - A
     - 5
     - 0 + 5 + 0
     - 562.2
     - 0.0
     - 190.9
     - 1.0
     - 19.5
     - -40.5
     - yes
   * - 3
     - +29.3
     - +27.9
     - ``ing_data[51]``
     - ``word_data[51]``
     - A
     - 5
     - 0 + 5 + 0
     - 561.8
     - 0.0
     - 191.2
     - 1.0
     - 18.8
     - -40.9
     - yes
   * - 4
     - +29.6
     - +28.2
     - ``ing_data[52]``
     - ``word_data[52]``
     - A
     - 5
     - 0 + 5 + 0
     - 562.1
     - 0.0
     - 188.6
     - 0.9
     - 19.6
     - -42.1
     - yes
   * - 5
     - +29.7
     - +27.9
     - ``ing_data[48]``
     - ``word_data[48]``
     - A
     - 5
     - 0 + 5 + 0
     - 562.0
     - 0.0
     - 190.9
     - 1.1
     - 19.5
     - -40.2
     - yes
   * - 6
     - +29.9
     - +28.3
     - ``ing_data[208]``
     - ``word_data[208]``
     - A
     - 5
     - 0 + 5 + 0
     - 562.0
     - 0.0
     - 189.7
     - 1.2
     - 19.5
     - -40.9
     - no
   * - 7
     - +30.1
     - +28.7
     - ``ing_data[131]``
     - ``word_data[131]``
     - A
     - 5
     - 0 + 5 + 0
     - 562.2
     - 0.0
     - 190.7
     - 1.0
     - 18.8
     - -40.2
     - no
   * - 8
     - +30.1
     - +28.6
     - ``ing_data[17]``
     - ``word_data[17]``
     - A
     - 5
     - 0 + 5 + 0
     - 561.7
     - 0.0
     - 190.4
     - 1.1
     - 19.6
     - -40.2
     - no
   * - 9
     - +30.3
     - +28.7
     - ``ing_data[241]``
     - ``word_data[241]``
     - A
     - 5
     - 0 + 5 + 0
     - 562.0
     - 0.0
     - 189.5
     - 1.0
     - 19.6
     - -40.9
     - no
   * - 10
     - +30.5
     - +29.0
     - ``ing_data[178]``
     - ``word_data[178]``
     - A
     - 5
     - 0 + 5 + 0
     - 562.1
     - 0.0
     - 191.4
     - 1.1
     - 17.6
     - -40.4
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
     - ``word_data[*]``
     - +28.2
     - 841.4
     - ``ing_data[*]``
     - 256
   * - B
     - ``pass_limit[*]``
     - +33.2
     - 836.4
     - ``ing_pass_limit[*]``
     - 3
   * - C
     - ``flip_addr_in[*]``
     - +33.4
     - 836.2
     - ``flip_addr[*]``
     - 7
   * - D
     - ``unload_addr[*]``
     - +33.5
     - 836.1
     - ``ing_read_addr[*]``
     - 7
   * - E
     - ``decode``
     - +33.6
     - 836.0
     - ``ing_decode``
     - 1
   * - F
     - ``unload_bank[*]``
     - +33.6
     - 836.0
     - ``ing_read_bank[*]``
     - 2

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
     - +40.5
     - +34.4
     - ``g_lane[1].u_lane.slot_valid[0]``
     - ``g_bank[2].u_bank.winner_component[3]``
     - A
     - 19
     - 16 + 1 + 1
     - 79.4
     - 604.7
     - 58.4
     - 12.6
     - 34.6
     - -17.5
     - yes
   * - 2
     - +43.1
     - +35.9
     - ``g_lane[5].u_lane.slot_valid[0]``
     - ``g_bank[2].u_bank.winner_position[2]``
     - B
     - 20
     - 17 + 2 + 0
     - 78.7
     - 579.4
     - 79.5
     - 13.8
     - 34.8
     - -19.5
     - yes
   * - 3
     - +43.5
     - +36.1
     - ``g_lane[5].u_lane.slot_valid[0]``
     - ``g_bank[2].u_bank.winner_position[0]``
     - B
     - 20
     - 17 + 2 + 0
     - 78.7
     - 579.1
     - 79.5
     - 13.7
     - 34.7
     - -19.8
     - yes
   * - 4
     - +44.2
     - +38.0
     - ``g_bank[3].u_bank.winner_age[5]``
     - ``g_bank[1].u_bank.winner_age[1]``
     - C
     - 21
     - 18 + 2 + 0
     - 90.3
     - 608.2
     - 48.0
     - 13.3
     - 19.8
     - -24.1
     - yes
   * - 5
     - +44.9
     - +36.1
     - ``g_bank[1].u_bank.winner_position[7]``
     - ``g_bank[0].u_bank.winner_age[3]``
     - C
     - 18
     - 15 + 1 + 1
     - 114.7
     - 570.1
     - 47.4
     - 4.8
     - 29.3
     - -39.2
     - yes
   * - 6
     - +45.0
     - +37.6
     - ``g_lane[5].u_lane.slot_valid[0]``
     - ``g_bank[1].u_bank.winner_component[6]``
     - A
     - 22
     - 16 + 1 + 4
     - 78.7
     - 540.3
     - 116.9
     - 14.6
     - 33.3
     - -20.2
     - no
   * - 7
     - +45.1
     - +39.5
     - ``g_lane[1].u_lane.slot_valid[0]``
     - ``g_bank[0].u_bank.winner_component[4]``
     - A
     - 19
     - 16 + 1 + 1
     - 79.4
     - 607.5
     - 57.8
     - 10.3
     - 35.6
     - -11.5
     - no
   * - 8
     - +45.8
     - +40.2
     - ``g_lane[1].u_lane.slot_valid[0]``
     - ``g_bank[0].u_bank.winner_position[5]``
     - B
     - 19
     - 16 + 1 + 1
     - 79.4
     - 607.5
     - 57.8
     - 10.1
     - 35.7
     - -11.0
     - no
   * - 9
     - +46.0
     - +39.3
     - ``g_lane[5].u_lane.slot_valid[0]``
     - ``g_bank[3].u_bank.winner_bit[3]``
     - D
     - 23
     - 17 + 2 + 3
     - 78.7
     - 558.9
     - 111.2
     - 13.2
     - 20.1
     - -20.2
     - no
   * - 10
     - +46.4
     - +36.7
     - ``g_bank[1].u_bank.winner_position[7]``
     - ``g_bank[0].u_bank.winner_age[2]``
     - C
     - 19
     - 16 + 0 + 2
     - 114.7
     - 574.5
     - 37.8
     - 4.5
     - 34.0
     - -39.4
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
     - +40.5
     - 829.1
     - ``g_lane[*].u_lane.slot_valid[*]``
     - 32
   * - B
     - ``g_bank[*].u_bank.winner_position[*]``
     - +43.1
     - 826.5
     - ``g_lane[*].u_lane.slot_valid[*]``
     - 32
   * - C
     - ``g_bank[*].u_bank.winner_age[*]``
     - +44.2
     - 825.4
     - ``g_bank[*].u_bank.winner_age[*]``
     - 28
   * - D
     - ``g_bank[*].u_bank.winner_bit[*]``
     - +46.0
     - 823.6
     - ``g_lane[*].u_lane.slot_valid[*]``
     - 24
   * - E
     - ``g_lane[*].u_lane.read_select[*]``
     - +47.4
     - 822.2
     - ``g_bank[*].u_bank.winner_age[*]``
     - 24
   * - F
     - ``g_lane[*].u_lane.slot_valid[*]``
     - +48.1
     - 821.5
     - ``g_bank[*].u_bank.winner_age[*]``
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
     - +83.5
     - +46.4
     - ``u_slice1/scan_out[3]``
     - ``scan_out[7]``
     - A
     - 5
     - 0 + 4 + 0
     - 392.0
     - 0.0
     - 176.2
     - 14.5
     - -0.0
     - n/a
     - no
   * - 2
     - +90.0
     - +53.3
     - ``u_slice1/scan_out[1]``
     - ``scan_out[5]``
     - A
     - 6
     - 0 + 5 + 0
     - 379.0
     - 0.0
     - 181.8
     - 15.0
     - -0.0
     - n/a
     - no
   * - 3
     - +93.6
     - +55.8
     - ``u_slice1/scan_out[2]``
     - ``scan_out[6]``
     - A
     - 5
     - 0 + 4 + 0
     - 387.0
     - 0.0
     - 171.9
     - 14.5
     - -0.0
     - n/a
     - no
   * - 4
     - +101.3
     - +61.7
     - ``u_slice0/scan_out[0]``
     - ``scan_out[0]``
     - A
     - 6
     - 0 + 5 + 0
     - 375.2
     - 0.0
     - 182.4
     - 9.5
     - -0.0
     - n/a
     - no
   * - 5
     - +103.0
     - +91.9
     - ``u_egress.valid_line[265]``
     - ``u_egress.return_data[48]``
     - B
     - 16
     - 2 + 13 + 0
     - 84.3
     - 76.6
     - 508.5
     - 14.8
     - 29.7
     - -35.9
     - yes
   * - 6
     - +105.6
     - +108.1
     - ``in_data[134]``
     - ``u_ingress.word_data[134]``
     - C
     - 7
     - 0 + 7 + 0
     - 377.2
     - 0.0
     - 280.8
     - 0.9
     - 18.5
     - -56.1
     - no
   * - 7
     - +106.0
     - +99.2
     - ``u_egress.valid_line[267]``
     - ``u_egress.third_data[65]``
     - D
     - 15
     - 2 + 12 + 0
     - 104.0
     - 86.2
     - 508.3
     - 9.3
     - 18.0
     - -16.6
     - no
   * - 8
     - +107.9
     - +110.7
     - ``in_data[136]``
     - ``u_ingress.word_data[136]``
     - C
     - 7
     - 0 + 7 + 0
     - 377.2
     - 0.0
     - 278.6
     - 0.7
     - 18.2
     - -56.1
     - no
   * - 9
     - +108.0
     - +111.1
     - ``in_data[135]``
     - ``u_ingress.word_data[135]``
     - C
     - 7
     - 0 + 7 + 0
     - 377.2
     - 0.0
     - 278.3
     - 0.7
     - 18.1
     - -56.1
     - no
   * - 10
     - +108.3
     - +111.6
     - ``in_data[137]``
     - ``u_ingress.word_data[137]``
     - C
     - 7
     - 0 + 7 + 0
     - 377.3
     - 0.0
     - 277.7
     - 0.7
     - 18.2
     - -56.1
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
     - ``scan_out[*]``
     - +83.5
     - 786.1
     - ``u_slice1/scan_out[*]``
     - 20
   * - B
     - ``u_egress.return_data[*]``
     - +103.0
     - 766.6
     - ``u_egress.valid_line[*]``
     - 35
   * - C
     - ``u_ingress.word_data[*]``
     - +105.6
     - 764.0
     - ``in_data[*]``
     - 256
   * - D
     - ``u_egress.third_data[*]``
     - +106.0
     - 763.6
     - ``u_egress.valid_line[*]``
     - 30
   * - E
     - ``u_egress.second_data[*]``
     - +112.7
     - 756.9
     - ``u_egress.valid_line[*]``
     - 7
   * - F
     - ``u_ingress.port_data[*]``
     - +118.0
     - 751.6
     - ``u_reset_control.ingress_port_rst_n[*]``
     - 60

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
     - +28.2
     - 869.6 - 28.2 = 841.4
     - 44.9
     - 796.6
     - 72.2
     - 770.2
   * - hpcd_xbar
     - +40.5
     - 869.6 - 40.5 = 829.1
     - 35.4
     - 823.6
     - 126.4
     - 751.9
   * - hpcd_top
     - +83.5
     - 869.6 - 83.5 = 786.1
     - 11.1
     - 779.6
     - 41.1
     - 766.2

.. list-table:: worst setup paths across a partition pin, flat, func, SS (ps)
   :header-rows: 1

   * - #
     - slack
     - startpoint
     - endpoint
     - use of each side's budget
     - skew
   * - 1
     - +167.6
     - ``u_ingress.port_data[583]``
     - ``u_slice2/word_data[71]``
     - top 435 of 560, u_slice2 190 of 282
     - -49.1
   * - 2
     - +173.2
     - ``u_ingress.port_data[280]``
     - ``u_slice1/word_data[24]``
     - top 420 of 560, u_slice1 188 of 282
     - -60.1
   * - 3
     - +178.4
     - ``u_ingress.port_data[358]``
     - ``u_slice1/word_data[102]``
     - top 408 of 560, u_slice1 191 of 282
     - -63.9
   * - 4
     - +182.8
     - ``u_ingress.port_data[361]``
     - ``u_slice1/word_data[105]``
     - top 435 of 560, u_slice1 161 of 282
     - -62.6
   * - 5
     - +192.5
     - ``u_ingress.port_data[426]``
     - ``u_slice1/word_data[170]``
     - top 416 of 560, u_slice1 170 of 282
     - -62.5
   * - 6
     - +197.3
     - ``u_ingress.port_data[353]``
     - ``u_slice1/word_data[97]``
     - top 410 of 560, u_slice1 174 of 282
     - -59.8
   * - 7
     - +205.7
     - ``u_ingress.port_data[345]``
     - ``u_slice1/word_data[89]``
     - top 407 of 560, u_slice1 167 of 282
     - -61.9
   * - 8
     - +208.6
     - ``u_ingress.port_data[291]``
     - ``u_slice1/word_data[35]``
     - top 403 of 560, u_slice1 168 of 282
     - -62.2
   * - 9
     - +210.1
     - ``u_ingress.port_data[743]``
     - ``u_slice2/word_data[231]``
     - top 412 of 560, u_slice2 168 of 282
     - -51.0
   * - 10
     - +214.8
     - ``u_ingress.port_events[93]``
     - ``u_slice2/word_addr[5]``
     - top 359 of 560, u_slice2 211 of 282
     - -56.7

.. list-table:: port groups with the least late margin, flat, func, SS (ps)
   :header-rows: 1

   * - instance
     - direction
     - ports
     - late margin
     - at
     - group
   * - u_slice0
     - out
     - 64
     - +3.6
     - ``egr_data[57]``
     - ``egr_*``
   * - u_slice1
     - out
     - 64
     - +8.4
     - ``egr_data[51]``
     - ``egr_*``
   * - u_slice3
     - out
     - 64
     - +12.6
     - ``egr_data[57]``
     - ``egr_*``
   * - u_slice2
     - out
     - 64
     - +15.8
     - ``egr_data[36]``
     - ``egr_*``
   * - u_slice3
     - out
     - 48
     - +69.8
     - ``cor_position[5]``
     - ``cor_valid* cor_component* cor_position* cor_time*``
   * - u_slice1
     - in
     - 288
     - +71.4
     - ``ing_data[105]``
     - ``ing_*``

Flat timing: ``PASS flat timing func slow: setup +27.6 ps, hold +25.9 ps, worst port margin +3.6 ps``
