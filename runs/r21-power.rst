Power of release 1.4
====================

This record gives the power of release 1.4 at the workload, unit by unit, at
the core period of 0.8696 ns, and sets it against release 1.3's record (run
r17, Power of release 1.3). Every table below was written by
``scripts/power_baseline.py`` and ``scripts/power_compare.py`` from the
sign-off reports and the routed netlists of run r21, the release build of
commit 0894732 (``make power-baseline POWER_BEFORE=runs/r17-power.rst``).
The power check runs the testbench's ``test=workload`` in mode ``func`` at
the mode's period and reports it at TT, from activity without cell delays.
The bench rounds its clock to whole picoseconds, so the workload runs
``clk`` at 0.870 ns. The SRAM (``fakeregfile_128x64``) has a typical view
only, which puts all of its power on the clock pins, and the configuration
adds 4 mW for each SRAM through ``power.macro_mw``. The top counts each
partition at the power of its own run. Every figure that contains SRAM power
is therefore an estimate.

The workload, the bench, the SRAM's model and Liberty and the configuration's
power settings are those of release 1.3, apart from the release number in
the run lists (``revision=14``) and the period. The slice and the crossbar
keep release 1.3's RTL. The top adds T1 and T2, and the crossbar's clock
tree is built without timing-driven buffers (run r18, Speed grade of
1.15 GHz).


Targets
=======

==========  =========  ==========  ==========  ======
level       target     r17 (1.3)   r21 (1.4)   margin
==========  =========  ==========  ==========  ======
block       146.1 mW   132.54      138.98      7.12
slice       31.39 mW   27.91       29.09       2.30
crossbar    3.32 mW    3.01        3.22        0.10
==========  =========  ==========  ==========  ======

The targets are release 1.3's times 1.15 / 1.0625, so that release 1.4 keeps
release 1.3's energy per frame (specification, Power). r17's figures are at
0.941 ns. Each level's configuration holds its target as a goal on
``power_mw``, and the goals check passed at every level in r21.


Before and after
================

The period is 869.6 ps against r17's 941 ps, so the clock runs 8.2% faster,
and most of every change below comes from that. In the tables, before is r17 and after is
r21.

hpcd_slice, mW

========================================  ======  ======  ======  =====
unit                                      before  after   change  %    
========================================  ======  ======  ======  =====
SRAMs, power.macro_mw                     12.000  12.000  +0.000   +0.0
SRAMs, Liberty view                        5.406   5.805  +0.399   +7.4
syndrome sets (u_syndromes)                3.033   3.238  +0.205   +6.8
clock tree buffers                         2.307   2.525  +0.218   +9.4
ingress fold (u_fold)                      1.155   1.232  +0.077   +6.7
repair buffers                             0.931   0.955  +0.024   +2.6
decoders (u_decoder)                       0.720   0.776  +0.056   +7.8
bank logic (u_banks)                       0.646   0.718  +0.072  +11.1
ingress input registers (word_*)           0.599   0.655  +0.056   +9.3
ingress bus buffers                        0.480   0.541  +0.061  +12.7
hold buffers                               0.243   0.209  -0.034  -14.0
correction lanes (u_lane)                  0.106   0.115  +0.009   +8.5
component schedule (u_schedule)            0.092   0.099  +0.007   +7.6
fold and flip inputs, flip unit (u_flip)   0.087   0.094  +0.007   +8.0
egress bus buffers                         0.035   0.042  +0.007  +20.0
frame control and status registers         0.036   0.039  +0.003   +8.3
tie, spare, filler and tap cells           0.019   0.021  +0.002  +10.5
corrections bus buffers                    0.008   0.012  +0.004  +50.0
SRAM clock gates                           0.007   0.007  +0.000   +0.0
folds and flips bus buffers                0.006   0.006  +0.000   +0.0
total                                     27.915  29.091  +1.176   +4.2
========================================  ======  ======  ======  =====

hpcd_xbar, mW

=====================================  ======  =====  ======  =====
unit                                   before  after  change  %    
=====================================  ======  =====  ======  =====
bank arbiters and history (g_bank)      1.123  1.224  +0.101   +9.0
clock tree buffers                      0.898  0.890  -0.008   -0.9
lane queues (g_lane)                    0.587  0.646  +0.059  +10.1
fold and flip port registers (g_port)   0.261  0.281  +0.020   +7.7
repair buffers                          0.039  0.048  +0.009  +23.1
hold buffers                            0.025  0.044  +0.019  +76.0
corrections bus buffers                 0.031  0.032  +0.001   +3.2
window, control and status registers    0.025  0.027  +0.002   +8.0
tie, spare, filler and tap cells        0.010  0.011  +0.001  +10.0
fold slots (u_slots)                    0.007  0.009  +0.002  +28.6
folds and flips bus buffers             0.007  0.007  +0.000   +0.0
total                                   3.013  3.220  +0.207   +6.9
=====================================  ======  =====  ======  =====

hpcd_top, mW

================================  =======  =======  ======  ======
unit                              before   after    change  %     
================================  =======  =======  ======  ======
4 x hpcd_slice, own runs          111.660  116.363  +4.703    +4.2
ingress bus buffers                 5.790    6.342  +0.552    +9.5
ingress stations (u_ingress)        4.094    4.470  +0.376    +9.2
egress stations (u_egress)          3.053    3.313  +0.260    +8.5
1 x hpcd_xbar, own runs             3.013    3.220  +0.207    +6.9
clock tree buffers                  2.713    2.887  +0.174    +6.4
egress bus buffers                  1.561    1.649  +0.088    +5.6
frame scheduler (u_scheduler)       0.289    0.317  +0.028    +9.7
counters (u_counters)               0.143    0.155  +0.012    +8.4
ring crossing (u_crossing)          0.109    0.116  +0.007    +6.4
reset control (u_reset_control)     0.026    0.060  +0.034  +130.8
corrections bus buffers             0.030    0.017  -0.013   -43.3
repair buffers                      0.018    0.024  +0.006   +33.3
ring node (u_ring_node)             0.023    0.023  +0.000    +0.0
tie, spare, filler and tap cells    0.011    0.012  +0.001    +9.1
folds and flips bus buffers         0.010    0.010  +0.000    +0.0
status bus buffers                  0.002    0.002  +0.000    +0.0
hold buffers                        0.000    0.001  +0.001     new
port buffers, other ports           0.000    0.001  +0.001     new
total                             132.544  138.982  +6.438    +4.9
================================  =======  =======  ======  ======

levels, mW (the top's total is the whole block)

==========  ======  ======  ======  ====
level       before  after   change  %   
==========  ======  ======  ======  ====
hpcd_slice   27.91   29.09   +1.18  +4.2
hpcd_xbar     3.01    3.22   +0.21  +6.9
hpcd_top    132.54  138.98   +6.44  +4.9
==========  ======  ======  ======  ====

The slice rose by 1.18 mW (+4.2%). The 12 mW of ``power.macro_mw`` are a
fixed figure, and the rest of the slice rose by 7.4%, a little less than the
clock. The SRAM port clocks are open in the same shares of the cycles as in
r17 (0.279 to 0.302), so their Liberty share (+0.399 mW) rose with the clock
alone. The other units rose by 6.7 to 12.7%, apart from the hold buffers,
which took 0.034 mW less although repair at the new period placed 1,474 of
them against 1,185.

The crossbar rose by 0.207 mW (+6.9%). Its clock tree, built without
timing-driven buffers, has 163 buffers instead of 237 and took 0.008 mW less
than r17's at the slower clock, which keeps the crossbar under its goal. Its
registers and logic rose with the clock, and its hold buffers by 0.019 mW
(946 against 707).

The top's own cells rose by 1.53 mW to 19.40 mW (+8.6%). The ingress
stations took 0.376 mW more, with 625 more cells for T1's clearing at the
first station and T2's reset copies, and T2 added 22 cells and 0.034 mW to
the reset control. The ingress bus buffers rose by 0.552 mW (+9.5%, 9,268
cells against 8,206), the clock tree by 0.174 mW (+6.4%, 367 buffers against
292) and the egress bus buffers by 0.088 mW (+5.6%, 3,228 cells against
2,927). The block rose by 6.44 mW (+4.9%). Without the fixed 48 mW of
``power.macro_mw`` it rose by 7.6%, so its energy per frame fell by about
0.5%.


Release 1.4 in detail
=====================

.. power of run test=workload,revision=14, mode func, corner TT, from build/signoff

==========  ======  =====  ==========  =============  ======  ========  =========  =======
level       total   clock  sequential  combinational  macro   internal  switching  leakage
==========  ======  =====  ==========  =============  ======  ========  =========  =======
hpcd_slice   29.09   2.57        4.57           4.14   17.81     12.38       4.31     0.41
hpcd_xbar     3.22   0.91        1.81           0.51    0.00      2.30       0.90     0.02
hpcd_top    138.98   2.89        7.66           8.86  119.58     12.22       7.16     0.02
==========  ======  =====  ==========  =============  ======  ========  =========  =======

hpcd_slice (29.09 mW in its own cells)

========================================  ======  ======  =====  ==============
unit                                      cells   mW      %      placed by rule
========================================  ======  ======  =====  ==============
SRAMs, power.macro_mw                          3  12.000   41.3               0
SRAMs, Liberty view                            3   5.805   20.0               0
syndrome sets (u_syndromes)                16358   3.238   11.1           13964
clock tree buffers                           350   2.525    8.7               0
ingress fold (u_fold)                       2572   1.232    4.2            2246
repair buffers                              1580   0.955    3.3            1580
decoders (u_decoder)                        6189   0.776    2.7            5789
bank logic (u_banks)                        1084   0.718    2.5             869
ingress input registers (word_*)             269   0.655    2.3               2
ingress bus buffers                         1217   0.541    1.9            1217
hold buffers                                1474   0.209    0.7            1474
correction lanes (u_lane)                    565   0.115    0.4             497
component schedule (u_schedule)              230   0.099    0.3             168
fold and flip inputs, flip unit (u_flip)      74   0.094    0.3              11
egress bus buffers                            64   0.042    0.1              64
frame control and status registers            48   0.039    0.1              23
tie, spare, filler and tap cells          134026   0.021    0.1               0
corrections bus buffers                       92   0.012    0.0              92
SRAM clock gates                              11   0.007    0.0               5
folds and flips bus buffers                  173   0.006    0.0             173
status bus buffers                            20   0.000    0.0              20
port buffers, other ports                      7   0.000    0.0               7
total                                     166409  29.091  100.0
========================================  ======  ======  =====  ==============

hpcd_xbar (3.22 mW in its own cells)

=====================================  =====  =====  =====  ==============
unit                                   cells  mW     %      placed by rule
=====================================  =====  =====  =====  ==============
bank arbiters and history (g_bank)      5332  1.224   38.0            3264
clock tree buffers                       163  0.890   27.7               0
lane queues (g_lane)                    6126  0.646   20.1            4918
fold and flip port registers (g_port)    910  0.281    8.7             734
repair buffers                           647  0.048    1.5             647
hold buffers                             946  0.044    1.4             946
corrections bus buffers                  205  0.032    1.0             205
window, control and status registers      48  0.027    0.8              34
tie, spare, filler and tap cells       68219  0.011    0.3               0
fold slots (u_slots)                       4  0.009    0.3               2
folds and flips bus buffers              176  0.007    0.2             176
status bus buffers                         4  0.000    0.0               4
ingress bus buffers                        2  0.000    0.0               2
port buffers, other ports                  6  0.000    0.0               6
total                                  82788  3.220  100.0
=====================================  =====  =====  =====  ==============

hpcd_top (19.40 mW in its own cells)

================================  ======  =======  =====  ==============
unit                              cells   mW       %      placed by rule
================================  ======  =======  =====  ==============
4 x hpcd_slice, own runs               4  116.363   83.7               0
ingress bus buffers                 9268    6.342    4.6            9268
ingress stations (u_ingress)        3758    4.470    3.2            1768
egress stations (u_egress)          3173    3.313    2.4            1602
1 x hpcd_xbar, own runs                1    3.220    2.3               0
clock tree buffers                   367    2.887    2.1               0
egress bus buffers                  3228    1.649    1.2            3228
frame scheduler (u_scheduler)        809    0.317    0.2             618
counters (u_counters)                455    0.155    0.1             344
ring crossing (u_crossing)           412    0.116    0.1             271
reset control (u_reset_control)      103    0.060    0.0              30
repair buffers                      1219    0.024    0.0            1219
ring node (u_ring_node)              350    0.023    0.0             284
corrections bus buffers              120    0.017    0.0             120
tie, spare, filler and tap cells  375575    0.012    0.0               0
folds and flips bus buffers          256    0.010    0.0             256
status bus buffers                   160    0.002    0.0             160
hold buffers                         181    0.001    0.0             181
port buffers, other ports             11    0.001    0.0              11
total                             399455  138.982  100.0
================================  ======  =======  =====  ==============

whole block (4 slices, crossbar, top cells)

========  ============================  ======  =====
level     unit                          mW      %    
========  ============================  ======  =====
slice x4  SRAMs, power.macro_mw          48.00   34.5
slice x4  SRAMs, Liberty view            23.22   16.7
slice x4  syndrome sets (u_syndromes)    12.95    9.3
slice x4  clock tree buffers             10.10    7.3
top       ingress bus buffers             6.34    4.6
slice x4  ingress fold (u_fold)           4.93    3.5
top       ingress stations (u_ingress)    4.47    3.2
slice x4  repair buffers                  3.82    2.7
top       egress stations (u_egress)      3.31    2.4
slice x4  decoders (u_decoder)            3.11    2.2
top       clock tree buffers              2.89    2.1
slice x4  bank logic (u_banks)            2.87    2.1
all       other rows                     12.97    9.3
all       block                         138.98  100.0
========  ============================  ======  =====

whole block by function, all levels

=======================================  ======  =====
function                                 mW      %    
=======================================  ======  =====
SRAMs (Liberty view and power.macro_mw)   71.22   51.2
ingress broadcast                         15.60   11.2
everything else                           15.27   11.0
clock tree buffers                        13.88   10.0
syndrome sets                             12.95    9.3
egress returns                             5.13    3.7
ingress fold                               4.93    3.5
block                                    138.98  100.0
=======================================  ======  =====

==========  =========  =============  ====  =====  ======================  ==========
level       registers  behind a gate  %     gates  straight from port      other root
==========  =========  =============  ====  =====  ======================  ==========
hpcd_slice       3763           2304  61.2     78                clk 1459           0
hpcd_xbar        3444           2820  81.9     32                 clk 624           0
hpcd_top         4131              0   0.0      0  clk 3981, ring_clk 150           0
==========  =========  =============  ====  =====  ======================  ==========

==========  =====================================  =====  ==============  ===========  ========  =========  ========
level       gates                                  count  registers each  enable high  open min  open mean  open max
==========  =====================================  =====  ==============  ===========  ========  =========  ========
hpcd_slice  u_banks.g_bank[*].u_sram.u_read_gate       3               0        0.288     0.279      0.288     0.302
hpcd_slice  u_banks.g_bank[*].u_sram.u_write_gate      3               0        0.288     0.279      0.288     0.302
hpcd_slice  u_syndromes.g_decoding[*].u_gate          64              18        0.009     0.008      0.009     0.010
hpcd_slice  u_syndromes.g_load_gate[*].u_gate          8             144        0.833     0.833      0.833     0.833
hpcd_xbar   g_bank[*].u_bank.u_history_gate            4             434        0.307     0.295      0.307     0.327
hpcd_xbar   g_bank[*].u_bank.u_winner_gate             4              43        0.056     0.052      0.056     0.060
hpcd_xbar   g_lane[*].u_lane.g_slot[*].u_gate         24              38        0.008     0.005      0.008     0.011
==========  =====================================  =====  ==============  ===========  ========  =========  ========

=================  ======  ==================
SRAM (hpcd_slice)  pin     clock rate or duty
=================  ======  ==================
u_banks.g_bank[0]  rclk                 0.302
u_banks.g_bank[0]  wclk                 0.302
u_banks.g_bank[1]  rclk                 0.282
u_banks.g_bank[1]  wclk                 0.282
u_banks.g_bank[2]  rclk                 0.279
u_banks.g_bank[2]  wclk                 0.279
u_banks.g_bank[0]  ren_in               0.302
u_banks.g_bank[0]  wen_in               0.302
u_banks.g_bank[1]  ren_in               0.282
u_banks.g_bank[1]  wen_in               0.282
u_banks.g_bank[2]  ren_in               0.279
u_banks.g_bank[2]  wen_in               0.279
=================  ======  ==================

==========================================  ====  ===============================  =====  =====
bus                                         bits  toggles per bit and cycle, mean  max    high 
==========================================  ====  ===============================  =====  =====
``in_data`` (top port)                       256                            0.417  0.435  0.504
``ing_data`` (slice pins)                   1024                            0.416  0.434  0.416
``ing_`` control (slice and crossbar pins)   130                            0.125  0.992  0.305
``egr_data`` (slice pins)                    256                            0.416  0.434  0.417
``out_data`` (top port)                      256                            0.416  0.434  0.417
``cor_`` lanes (slice pins)                  192                            0.120  0.988  0.303
``cor_credit`` (slice pins)                    8                            0.041  0.046  0.024
``fold_`` (slice pins)                       120                            0.026  0.067  0.016
``flip_`` (slice pins)                        56                            0.028  0.048  0.016
==========================================  ====  ===============================  =====  =====

The SRAM gates clock one SRAM pin each and no register, so their rows count
no register. Each gate is open in the cycles in which its port's enable is
high, and every share is within 0.002 of r17's.


Largest consumers now
=====================

The SRAMs take 51.2% of the block, 48 mW of it the fixed figure of
``power.macro_mw`` and 23.22 mW their Liberty view. The ingress broadcast
(15.60 mW) and the clock trees (13.88 mW) come next, then the syndrome sets
(12.95 mW). Release 1.2's baseline (run r15, Power baseline) estimated two
further measures at 0.941 ns: the loading syndrome set gated by each
component's fold term (about 3.3 mW, with a timing risk in the densest logic
of the slice) and the ingress broadcast held outside each slice's own
positions (about 3.2 mW). Neither was built.


Nominal grade
=============

``make power-nominal`` ran each level's power and IR checks again on the same
layouts with the core period at 0.941 ns and the workload at
``+period_ns=0.941``. Its logs end::

    hpcd_slice at 0.941 ns: figures: power_mw=27.857
    hpcd_xbar at 0.941 ns: figures: power_mw=2.9819
    hpcd_top at 0.941 ns: figures: power_mw=137.55

The top's check counts each partition at the power of its own sign-off run
(``each hpcd_slice counts with the 29.09 mW of its own run``), which is the
run at 0.8696 ns. The block's figure at 0.941 ns below is therefore the top's
own cells from that check (17.97 mW) with four slices and the crossbar from
their own checks at 0.941 ns. Leakage is the power check's figure, which does
not depend on the clock.

==========  =========  =========  ==========  ======  ===========  ===========
level       target     r17 (1.3)  r21 (1.4)   margin  leakage r17  leakage r21
==========  =========  =========  ==========  ======  ===========  ===========
block       135.0 mW   132.54     132.38      2.62    1.643        1.674
slice       29.0 mW    27.91      27.86       1.14    0.399        0.408
crossbar    3.07 mW    3.01       2.98        0.09    0.012        0.019
top cells              17.87      17.97               0.037        0.024
==========  =========  =========  ==========  ======  ===========  ===========

At the nominal grade every level is within release 1.3's targets, and the
block and the partitions are below r17's own figures. The faster cells cost
0.031 mW of leakage in the block.
Repair at 0.8696 ns placed 1,144 SLVT cells in each slice against 450 and
1,245 in the crossbar against 549 (+0.009 and +0.008 mW), while the top's own
cells hold 1,230 against 1,970 (-0.013 mW). That is less than what the
crossbar's smaller tree saves (0.074 mW of clock power at 0.941 ns), and the
slice's switching power at 0.941 ns is 0.099 mW below r17's.


Not checked
===========

The figures are those of the typical corner without glitch power. The SRAM
power is what its typical view states. The slice's activity is that of its
own sign-off run, which the top applies to all four copies. The runs at the
nominal grade check power and IR drop only, so no goal was checked there.
``make power-nominal`` ends with the sum of the levels' IR drops, and the
top's run takes its levels check, which counts each partition at its whole
run at 0.8696 ns, so the top's drop at 0.941 ns is an upper bound::

    VDD      hpcd_slice         0.187   1.565   1.751
    VSS      hpcd_slice         0.197   1.498   1.695
    PASS static IR drop: partition and hpcd_top within 3% on every rail

On r19's build the target of commit 08543a4 had failed that sum, because the
top's run had no levels check then (fixed in commit 8709280).
