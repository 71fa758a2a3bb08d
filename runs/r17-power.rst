Power of release 1.3
====================

This record gives the power of release 1.3 at the workload, unit by unit, and
sets it against release 1.2's baseline (run r15, Power baseline). Every table
below was written by ``scripts/power_baseline.py`` and
``scripts/power_compare.py`` from the sign-off reports and the routed
netlists of run r17, the release build of commit 9281d8e
(``make power-baseline``). The power check runs the testbench's
``test=workload`` at 0.941 ns in mode ``func`` and reports it at TT, from
activity without cell delays. The SRAM (``fakeregfile_128x64``) has a
typical view only, which puts all of its power on the clock pins, and the
configuration adds 4 mW for each SRAM through ``power.macro_mw``. The top
counts each partition at the power of its own run. Every figure that
contains SRAM power is therefore an estimate.

The workload, its arguments, the bench, the SRAM's model and Liberty and the
configuration's power settings are those of release 1.2, apart from the
release number in the run lists, so the change below comes from the design
alone.


Targets
=======

==========  =========  ==========  ==========  ======
level       target     r15 (1.2)   r17 (1.3)   margin
==========  =========  ==========  ==========  ======
block       135.0 mW   179.92      132.54      2.46
slice       29.0 mW    39.90       27.91       1.09
crossbar    3.07 mW    3.01        3.01        0.06
==========  =========  ==========  ==========  ======

Each level's configuration holds its target as a goal on ``power_mw``, and
the goals check passed at every level in r17.


Before and after
================

The first measure of the baseline, the SRAM port clocks gated by their
enables, met every target, so the later measures were not built.

hpcd_slice, mW

========================================  =========  =========  =======  =====
unit                                      r15 (1.2)  r17 (1.3)  change   %    
========================================  =========  =========  =======  =====
SRAMs, Liberty view                          17.607      5.406  -12.201  -69.3
SRAMs, power.macro_mw                        12.000     12.000   +0.000   +0.0
syndrome sets (u_syndromes)                   3.016      3.033   +0.017   +0.6
clock tree buffers                            2.318      2.307   -0.011   -0.5
ingress fold (u_fold)                         1.143      1.155   +0.012   +1.0
repair buffers                                0.880      0.931   +0.051   +5.8
decoders (u_decoder)                          0.712      0.720   +0.008   +1.1
bank logic (u_banks)                          0.637      0.646   +0.009   +1.4
ingress input registers (word_*)              0.589      0.599   +0.010   +1.7
ingress bus buffers                           0.369      0.480   +0.111  +30.1
hold buffers                                  0.238      0.243   +0.005   +2.1
correction lanes (u_lane)                     0.110      0.106   -0.004   -3.6
component schedule (u_schedule)               0.092      0.092   +0.000   +0.0
fold and flip inputs, flip unit (u_flip)      0.087      0.087   +0.000   +0.0
frame control and status registers            0.036      0.036   +0.000   +0.0
egress bus buffers                            0.035      0.035   +0.000   +0.0
tie, spare, filler and tap cells              0.019      0.019   +0.000   +0.0
corrections bus buffers                       0.007      0.008   +0.001  +14.3
SRAM clock gates                                  -      0.007   +0.007    new
folds and flips bus buffers                   0.005      0.006   +0.001  +20.0
total                                        39.901     27.915  -11.986  -30.0
========================================  =========  =========  =======  =====

hpcd_xbar, mW

=====================================  =========  =========  ======  ====
unit                                   r15 (1.2)  r17 (1.3)  change  %   
=====================================  =========  =========  ======  ====
bank arbiters and history (g_bank)         1.123      1.123  +0.000  +0.0
clock tree buffers                         0.898      0.898  +0.000  +0.0
lane queues (g_lane)                       0.587      0.587  +0.000  +0.0
fold and flip port registers (g_port)      0.261      0.261  +0.000  +0.0
repair buffers                             0.039      0.039  +0.000  +0.0
corrections bus buffers                    0.031      0.031  +0.000  +0.0
hold buffers                               0.025      0.025  +0.000  +0.0
window, control and status registers       0.025      0.025  +0.000  +0.0
tie, spare, filler and tap cells           0.010      0.010  +0.000  +0.0
fold slots (u_slots)                       0.007      0.007  +0.000  +0.0
folds and flips bus buffers                0.007      0.007  +0.000  +0.0
total                                      3.013      3.013  +0.000  +0.0
=====================================  =========  =========  ======  ====

hpcd_top, mW

================================  =========  =========  =======  ======
unit                              r15 (1.2)  r17 (1.3)  change   %     
================================  =========  =========  =======  ======
4 x hpcd_slice, own runs            159.606    111.660  -47.946   -30.0
ingress bus buffers                   5.323      5.790   +0.467    +8.8
ingress stations (u_ingress)          4.083      4.094   +0.011    +0.3
egress stations (u_egress)            3.077      3.053   -0.024    -0.8
1 x hpcd_xbar, own runs               3.013      3.013   +0.000    +0.0
clock tree buffers                    2.700      2.713   +0.013    +0.5
egress bus buffers                    1.446      1.561   +0.115    +8.0
frame scheduler (u_scheduler)         0.289      0.289   +0.000    +0.0
counters (u_counters)                 0.143      0.143   +0.000    +0.0
ring crossing (u_crossing)            0.109      0.109   +0.000    +0.0
corrections bus buffers               0.038      0.030   -0.008   -21.1
reset control (u_reset_control)       0.026      0.026   +0.000    +0.0
ring node (u_ring_node)               0.023      0.023   +0.000    +0.0
repair buffers                        0.021      0.018   -0.003   -14.3
tie, spare, filler and tap cells      0.012      0.011   -0.001    -8.3
folds and flips bus buffers           0.010      0.010   +0.000    +0.0
hold buffers                          0.002      0.000   -0.002  -100.0
status bus buffers                    0.002      0.002   +0.000    +0.0
total                               179.921    132.544  -47.377   -26.3
================================  =========  =========  =======  ======

levels, mW (the top's total is the whole block)

==========  =========  =========  ======  =====
level       r15 (1.2)  r17 (1.3)  change  %    
==========  =========  =========  ======  =====
hpcd_slice      39.90      27.91  -11.99  -30.0
hpcd_xbar        3.01       3.01   +0.00   +0.0
hpcd_top       179.92     132.54  -47.38  -26.3
==========  =========  =========  ======  =====

In a slice the SRAMs' Liberty share fell by 12.20 mW (-69.3%), as the
baseline estimated (12.15 mW): each port clock now pulses in 28.0 to 30.2%
of the cycles instead of all of them. The six gates take 0.007 mW. The other
units of the slice moved by +0.208 mW in its new layout, most of it in the
ingress bus buffers (+0.111 mW) and the repair buffers (+0.051 mW). The
crossbar's layout is r15's, and its power did not move. The top's own cells
rose by 0.57 mW, in its ingress and egress bus buffers, because its
``in_valid`` fan-out kept placement's repair buffers in this layout (run
r16, SRAM port clock gating). The block fell by 47.38 mW (-26.3%).


Release 1.3 in detail
=====================

.. power of run test=workload,revision=13, mode func, corner TT, from build/signoff

==========  ======  =====  ==========  =============  ======  ========  =========  =======
level       total   clock  sequential  combinational  macro   internal  switching  leakage
==========  ======  =====  ==========  =============  ======  ========  =========  =======
hpcd_slice   27.91   2.35        4.23           3.92   17.41     11.43       4.09     0.40
hpcd_xbar     3.01   0.91        1.67           0.43    0.00      2.18       0.82     0.01
hpcd_top    132.54   2.71        7.10           8.06  114.67     11.24       6.59     0.04
==========  ======  =====  ==========  =============  ======  ========  =========  =======

hpcd_slice (27.91 mW in its own cells)

========================================  ======  ======  =====  ==============
unit                                      cells   mW      %      placed by rule
========================================  ======  ======  =====  ==============
SRAMs, power.macro_mw                          3  12.000   43.0               0
SRAMs, Liberty view                            3   5.406   19.4               0
syndrome sets (u_syndromes)                16578   3.033   10.9           14184
clock tree buffers                           364   2.307    8.3               0
ingress fold (u_fold)                       2544   1.155    4.1            2218
repair buffers                              1582   0.931    3.3            1582
decoders (u_decoder)                        6260   0.720    2.6            5860
bank logic (u_banks)                        1094   0.646    2.3             879
ingress input registers (word_*)             269   0.599    2.1               2
ingress bus buffers                         1173   0.480    1.7            1173
hold buffers                                1185   0.243    0.9            1185
correction lanes (u_lane)                    494   0.106    0.4             426
component schedule (u_schedule)              229   0.092    0.3             167
fold and flip inputs, flip unit (u_flip)      74   0.087    0.3              11
frame control and status registers            49   0.036    0.1              24
egress bus buffers                            64   0.035    0.1              64
tie, spare, filler and tap cells          134990   0.019    0.1               0
corrections bus buffers                       74   0.008    0.0              74
SRAM clock gates                               6   0.007    0.0               0
folds and flips bus buffers                  156   0.006    0.0             156
status bus buffers                            14   0.000    0.0              14
port buffers, other ports                      7   0.000    0.0               7
total                                     167212  27.915  100.0
========================================  ======  ======  =====  ==============

hpcd_xbar (3.01 mW in its own cells)

=====================================  =====  =====  =====  ==============
unit                                   cells  mW     %      placed by rule
=====================================  =====  =====  =====  ==============
bank arbiters and history (g_bank)      5145  1.123   37.3            3077
clock tree buffers                       237  0.898   29.8               0
lane queues (g_lane)                    6064  0.587   19.5            4856
fold and flip port registers (g_port)    885  0.261    8.6             709
repair buffers                           668  0.039    1.3             668
corrections bus buffers                  220  0.031    1.0             220
window, control and status registers      47  0.025    0.8              33
hold buffers                             707  0.025    0.8             707
tie, spare, filler and tap cells       69116  0.010    0.3               0
fold slots (u_slots)                       4  0.007    0.2               2
folds and flips bus buffers              176  0.007    0.2             176
status bus buffers                         4  0.000    0.0               4
ingress bus buffers                        2  0.000    0.0               2
port buffers, other ports                  6  0.000    0.0               6
total                                  83281  3.013  100.0
=====================================  =====  =====  =====  ==============

hpcd_top (17.87 mW in its own cells)

================================  ======  =======  =====  ==============
unit                              cells   mW       %      placed by rule
================================  ======  =======  =====  ==============
4 x hpcd_slice, own runs               4  111.660   84.2               0
ingress bus buffers                 8206    5.790    4.4            8206
ingress stations (u_ingress)        3133    4.094    3.1            1143
egress stations (u_egress)          3155    3.053    2.3            1584
1 x hpcd_xbar, own runs                1    3.013    2.3               0
clock tree buffers                   292    2.713    2.0               0
egress bus buffers                  2927    1.561    1.2            2927
frame scheduler (u_scheduler)        759    0.289    0.2             568
counters (u_counters)                430    0.143    0.1             319
ring crossing (u_crossing)           412    0.109    0.1             271
corrections bus buffers              171    0.030    0.0             171
reset control (u_reset_control)       81    0.026    0.0              32
ring node (u_ring_node)              323    0.023    0.0             257
repair buffers                      1017    0.018    0.0            1017
tie, spare, filler and tap cells  380567    0.011    0.0               0
folds and flips bus buffers          302    0.010    0.0             302
status bus buffers                   181    0.002    0.0             181
port buffers, other ports             12    0.000    0.0              12
hold buffers                          90    0.000    0.0              90
total                             402068  132.544  100.0
================================  ======  =======  =====  ==============

whole block (4 slices, crossbar, top cells)

========  ============================  ======  =====
level     unit                          mW      %    
========  ============================  ======  =====
slice x4  SRAMs, power.macro_mw          48.00   36.2
slice x4  SRAMs, Liberty view            21.62   16.3
slice x4  syndrome sets (u_syndromes)    12.13    9.2
slice x4  clock tree buffers              9.23    7.0
top       ingress bus buffers             5.79    4.4
slice x4  ingress fold (u_fold)           4.62    3.5
top       ingress stations (u_ingress)    4.09    3.1
slice x4  repair buffers                  3.72    2.8
top       egress stations (u_egress)      3.05    2.3
slice x4  decoders (u_decoder)            2.88    2.2
top       clock tree buffers              2.71    2.0
slice x4  bank logic (u_banks)            2.59    2.0
all       other rows                     12.11    9.1
all       block                         132.54  100.0
========  ============================  ======  =====

whole block by function, all levels

=======================================  ======  =====
function                                 mW      %    
=======================================  ======  =====
SRAMs (Liberty view and power.macro_mw)   69.62   52.5
everything else                           14.38   10.8
ingress broadcast                         14.20   10.7
clock tree buffers                        12.84    9.7
syndrome sets                             12.13    9.2
egress returns                             4.75    3.6
ingress fold                               4.62    3.5
block                                    132.54  100.0
=======================================  ======  =====

==========  =========  =============  ====  =====  ======================  ==========
level       registers  behind a gate  %     gates  straight from port      other root
==========  =========  =============  ====  =====  ======================  ==========
hpcd_slice       3763           2304  61.2     78                clk 1459           0
hpcd_xbar        3444           2820  81.9     32                 clk 624           0
hpcd_top         4108              0   0.0      0  clk 3958, ring_clk 150           0
==========  =========  =============  ====  =====  ======================  ==========

==========  =====================================  =====  ==============  ===========  ========  =========  ========
level       gates                                  count  registers each  enable high  open min  open mean  open max
==========  =====================================  =====  ==============  ===========  ========  =========  ========
hpcd_slice  u_banks.g_bank[*].u_sram.u_read_gate       3               0        0.288     0.280      0.288     0.302
hpcd_slice  u_banks.g_bank[*].u_sram.u_write_gate      3               0        0.288     0.280      0.288     0.302
hpcd_slice  u_syndromes.g_decoding[*].u_gate          64              18        0.009     0.008      0.009     0.010
hpcd_slice  u_syndromes.g_load_gate[*].u_gate          8             144        0.835     0.835      0.835     0.835
hpcd_xbar   g_bank[*].u_bank.u_history_gate            4             434        0.308     0.295      0.308     0.328
hpcd_xbar   g_bank[*].u_bank.u_winner_gate             4              43        0.056     0.052      0.056     0.060
hpcd_xbar   g_lane[*].u_lane.g_slot[*].u_gate         24              38        0.008     0.005      0.008     0.011
==========  =====================================  =====  ==============  ===========  ========  =========  ========

=================  ======  ==================
SRAM (hpcd_slice)  pin     clock rate or duty
=================  ======  ==================
u_banks.g_bank[0]  rclk                 0.302
u_banks.g_bank[0]  wclk                 0.302
u_banks.g_bank[1]  rclk                 0.283
u_banks.g_bank[1]  wclk                 0.283
u_banks.g_bank[2]  rclk                 0.280
u_banks.g_bank[2]  wclk                 0.280
u_banks.g_bank[0]  ren_in               0.302
u_banks.g_bank[0]  wen_in               0.302
u_banks.g_bank[1]  ren_in               0.283
u_banks.g_bank[1]  wen_in               0.283
u_banks.g_bank[2]  ren_in               0.280
u_banks.g_bank[2]  wen_in               0.280
=================  ======  ==================

==========================================  ====  ===============================  =====  =====
bus                                         bits  toggles per bit and cycle, mean  max    high 
==========================================  ====  ===============================  =====  =====
``in_data`` (top port)                       256                            0.418  0.436  0.504
``ing_data`` (slice pins)                   1024                            0.417  0.435  0.417
``ing_`` control (slice and crossbar pins)   130                            0.125  0.992  0.305
``egr_data`` (slice pins)                    256                            0.417  0.435  0.417
``out_data`` (top port)                      256                            0.417  0.435  0.417
``cor_`` lanes (slice pins)                  192                            0.120  0.988  0.303
``cor_credit`` (slice pins)                    8                            0.041  0.046  0.024
``fold_`` (slice pins)                       120                            0.027  0.067  0.016
``flip_`` (slice pins)                        56                            0.028  0.048  0.016
==========================================  ====  ===============================  =====  =====

The SRAM gates clock one SRAM pin each and no register, so their rows count
no register. Each gate is open in the cycles in which its port's enable is
high, and the read and write enables of one bank are high in equal shares of
the workload, because every word of a frame is written once and read once.


Largest consumers now
=====================

The SRAMs still take 52.5% of the block, but 48 mW of it is the fixed figure
of ``power.macro_mw`` and only 21.62 mW their Liberty view. The ingress
broadcast (14.20 mW) and the clock trees (12.84 mW) come next, then the
syndrome sets (12.13 mW). The baseline's next measures keep their estimates:
the loading syndrome set gated by each component's fold term (about 3.3 mW,
with a timing risk in the densest logic of the slice) and the ingress
broadcast held outside each slice's own positions (about 3.2 mW). Neither was
built.


Not checked
===========

The figures are those of the typical corner without glitch power. The SRAM
power is what its typical view states. A real SRAM gates much of its clock
inside, so the saving of release 1.3 can be much smaller on silicon. The
slice's activity is that of its own sign-off run, which the top applies to
all four copies.
