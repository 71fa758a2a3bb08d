==============
Power baseline
==============

This record gives the power of Stralsund-HPCD at the workload, unit by unit,
as the starting point for power recovery. Nothing in the design was changed
for it. Every table below was written by ``scripts/power_baseline.py`` from the
sign-off reports of run r15 (release 1.2, commit 0c6aaa0): each level's power
check, its per-instance power table, the activity that the check annotated and
the routed netlist (``make power-baseline``). Release 1.2 keeps the
partitions' layouts of release 1.1, and their figures lie within 0.6% of
run r14's. The workload run is 77 cycles longer than in r14 (6,140 against
6,063), because it reads REVISION and STATUS at its end, so shares over the
run, such as the open share of a gate that follows ``ing_valid``, are about
1.3% lower than r14's for the same traffic.

The power check runs the testbench's ``test=workload`` at 0.941 ns in mode
``func`` and reports it at the typical corner (TT). The activity comes from a
simulation without cell delays, so glitch power is not included. The SRAM
(``fakeregfile_128x64``) has a typical view only, and the configuration adds
4 mW for each SRAM through ``power.macro_mw``. The top counts each partition
with the power of its own run. Every figure that contains SRAM power, and
every figure for the whole block, is therefore an estimate.

The script is run from the repository as follows::

    python3 scripts/power_baseline.py --signoff build/signoff --build build --out FILE

It adds ``--gates`` to list every clock gate. It stops with ``FAIL power
baseline`` and a non-zero exit on a missing file or figure, a line of the
power table or the activity that it cannot parse, a cell without Liberty, or
units that do not add up to the level's ``power_mw``. Given a copy of the slice's
power table cut off in the middle of a line, it stopped with::

    FAIL power baseline: .../hpcd_slice/power/instances.tsv:98759: 5 fields instead of 6

and with the copy cut at a line boundary it stopped with::

    FAIL power baseline: hpcd_slice: instances give 0.0000 mW where internal_power_mw is 23.5697


Levels
======

The power check reported these lines, among others::

    hpcd_slice  39.9 mW on the run test=workload,revision=12, mode func, corner TT
    hpcd_xbar   3.013 mW on the run test=workload,revision=12, mode func, corner TT
    hpcd_top    179.9 mW on the run test=workload,revision=12, mode func, corner TT
    note: the power of fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

All figures are in mW.

==========  ======  =====  ==========  =============  ======  ========  =========  =======
level       total   clock  sequential  combinational  macro   internal  switching  leakage
==========  ======  =====  ==========  =============  ======  ========  =========  =======
hpcd_slice   39.90   2.36        4.20           3.74   29.61     23.53       3.98     0.40
hpcd_xbar     3.01   0.91        1.67           0.43    0.00      2.18       0.82     0.01
hpcd_top    179.92   2.70        7.09           7.52  162.62     10.77       6.50     0.03
==========  ======  =====  ==========  =============  ======  ========  =========  =======

At the top, the macro figure is the four slices and the crossbar at the power
of their own runs (4 x 39.90 + 3.01 = 162.62 mW). The top's own cells take
17.30 mW.


Units
=====

Cells with a hierarchical name belong to the RTL unit that the name gives.
Cells that the flow added are placed by these rules:

- Clock tree buffers (``clkbuf_*``, ``sram_clock_buffer*``) have a row of
  their own.
- Filler, tap, end-cap, tie and spare cells (``FILLER*``, ``TAP_*``,
  ``PHY_EDGE_*``, ``spare_*``, ``TIE*``) share one row.
- Hold, repair and port buffers (``hold*``, ``rebuffer*``, ``load_slew*``,
  ``max_length*``, ``wire*``, ``port_buffer*``) are followed through other
  such buffers to their driver and loads. A buffer whose chain reaches a port
  or partition pin of a bus (``in_``, ``ing_``, ``egr_``, ``out_``, ``cor_``,
  ``fold_``, ``flip_``, ``stat_``), or an ingress or egress station of the
  top, goes to that bus's row. The others stay in the hold, repair and port
  buffer rows.
- Logic cells that synthesis left without a hierarchical name (``_N_``) and
  the cells of the flow's remapping (``remap*``) go to the unit that receives
  most of their loads, followed through such cells and buffers. Where they
  drive no named cell they go to the unit of their driver, and otherwise to
  the row ``other``.

The column "placed by rule" counts the cells of a row that were placed by the
last two rules. One cell of the top, with no power, drives no named cell and
has no named driver, and is left in ``other``. The ``SRAMs, power.macro_mw``
row is the part of ``power_mw`` that no instance carries, and the script checks
it against 4 mW times the SRAM count.

hpcd_slice (39.90 mW in its own cells)

========================================  ======  ======  =====  ==============
unit                                      cells   mW      %      placed by rule
========================================  ======  ======  =====  ==============
SRAMs, Liberty view                            3  17.607   44.1               0
SRAMs, power.macro_mw                          3  12.000   30.1               0
syndrome sets (u_syndromes)                16674   3.016    7.6           14280
clock tree buffers                           332   2.318    5.8               0
ingress fold (u_fold)                       2529   1.143    2.9            2203
repair buffers                              1772   0.880    2.2            1772
decoders (u_decoder)                        6032   0.712    1.8            5632
bank logic (u_banks)                        1090   0.637    1.6             875
ingress input registers (word_*)             269   0.589    1.5               2
ingress bus buffers                          924   0.369    0.9             924
hold buffers                                 981   0.238    0.6             981
correction lanes (u_lane)                    716   0.110    0.3             648
component schedule (u_schedule)              226   0.092    0.2             164
fold and flip inputs, flip unit (u_flip)      77   0.087    0.2              14
frame control and status registers            49   0.036    0.1              24
egress bus buffers                            64   0.035    0.1              64
tie, spare, filler and tap cells          137653   0.019    0.0               0
corrections bus buffers                       56   0.007    0.0              56
folds and flips bus buffers                  128   0.005    0.0             128
status bus buffers                            14   0.000    0.0              14
port buffers, other ports                      8   0.000    0.0               8
total                                     169600  39.901  100.0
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

hpcd_top (17.30 mW in its own cells)

================================  ======  =======  =====  ==============
unit                              cells   mW       %      placed by rule
================================  ======  =======  =====  ==============
4 x hpcd_slice, own runs               4  159.606   88.7               0
ingress bus buffers                 6891    5.323    3.0            6891
ingress stations (u_ingress)        3131    4.083    2.3            1141
egress stations (u_egress)          3156    3.077    1.7            1585
1 x hpcd_xbar, own runs                1    3.013    1.7               0
clock tree buffers                   223    2.700    1.5               0
egress bus buffers                  2616    1.446    0.8            2616
frame scheduler (u_scheduler)        763    0.289    0.2             572
counters (u_counters)                423    0.143    0.1             312
ring crossing (u_crossing)           412    0.109    0.1             271
corrections bus buffers              229    0.038    0.0             229
reset control (u_reset_control)       80    0.026    0.0              30
ring node (u_ring_node)              326    0.023    0.0             260
repair buffers                       987    0.021    0.0             987
tie, spare, filler and tap cells  377953    0.012    0.0               0
folds and flips bus buffers          278    0.010    0.0             278
hold buffers                         150    0.002    0.0             150
status bus buffers                   176    0.002    0.0             176
port buffers, other ports              5    0.000    0.0               5
other                                  1    0.000    0.0               1
total                             397810  179.921  100.0
================================  ======  =======  =====  ==============

The whole block counts each slice row four times.

whole block (4 slices, crossbar, top cells)

========  ============================  ======  =====
level     unit                          mW      %    
========  ============================  ======  =====
slice x4  SRAMs, Liberty view            70.43   39.1
slice x4  SRAMs, power.macro_mw          48.00   26.7
slice x4  syndrome sets (u_syndromes)    12.06    6.7
slice x4  clock tree buffers              9.27    5.2
top       ingress bus buffers             5.32    3.0
slice x4  ingress fold (u_fold)           4.57    2.5
top       ingress stations (u_ingress)    4.08    2.3
slice x4  repair buffers                  3.52    2.0
top       egress stations (u_egress)      3.08    1.7
slice x4  decoders (u_decoder)            2.85    1.6
top       clock tree buffers              2.70    1.5
slice x4  bank logic (u_banks)            2.55    1.4
all       other rows                     11.48    6.4
all       block                         179.92  100.0
========  ============================  ======  =====

The next table groups the rows by function. The ingress broadcast is the top's
ingress stations and bus buffers, together with the slices' input registers and
ingress buffers.

whole block by function, all levels

=======================================  ======  =====
function                                 mW      %    
=======================================  ======  =====
SRAMs (Liberty view and power.macro_mw)  118.43   65.8
everything else                           14.09    7.8
ingress broadcast                         13.24    7.4
clock tree buffers                        12.87    7.2
syndrome sets                             12.06    6.7
egress returns                             4.66    2.6
ingress fold                               4.57    2.5
block                                    179.92  100.0
=======================================  ======  =====


Clock gating
============

A register is behind a gate when its clock pin is reached from an ICG through
buffers and inverters alone. A gate is open in the cycles in which its gated
clock pulses, given as the ratio of the gated clock's toggle rate to that of
``clk``. The slices and the crossbar gate the register groups that the
specification's section Scan and clock gating names. The top has no gate, and
none of the 12 SRAMs' clock pins is gated.

==========  =========  =============  ====  =====  ======================  ==========
level       registers  behind a gate  %     gates  straight from port      other root
==========  =========  =============  ====  =====  ======================  ==========
hpcd_slice       3763           2304  61.2     72                clk 1459           0
hpcd_xbar        3444           2820  81.9     32                 clk 624           0
hpcd_top         4108              0   0.0      0  clk 3958, ring_clk 150           0
==========  =========  =============  ====  =====  ======================  ==========

==========  =================================  =====  ==============  ===========  ========  =========  ========
level       gates                              count  registers each  enable high  open min  open mean  open max
==========  =================================  =====  ==============  ===========  ========  =========  ========
hpcd_slice  u_syndromes.g_decoding[*].u_gate      64              18        0.009     0.008      0.009     0.010
hpcd_slice  u_syndromes.g_load_gate[*].u_gate      8             144        0.835     0.835      0.835     0.835
hpcd_xbar   g_bank[*].u_bank.u_history_gate        4             434        0.308     0.295      0.308     0.328
hpcd_xbar   g_bank[*].u_bank.u_winner_gate         4              43        0.056     0.052      0.056     0.060
hpcd_xbar   g_lane[*].u_lane.g_slot[*].u_gate     24              38        0.008     0.005      0.008     0.011
==========  =================================  =====  ==============  ===========  ========  =========  ========

There are 104 gates in the three levels. Gates of one group behave alike, so
they are given here by group, and ``--gates`` lists each gate with its
registers. A decoding syndrome row is clocked in about 1% of the cycles,
whereas the eight loading-set gates follow ``ing_valid`` and are open in 83.5%
of the cycles.

The SRAM clock pins run every cycle, while each SRAM is enabled for reading or
writing in 28% to 30% of the cycles (the duty of ``ren_in`` and ``wen_in``).

=================  ======  ==================
SRAM (hpcd_slice)  pin     clock rate or duty
=================  ======  ==================
u_banks.g_bank[0]  rclk                 1.000
u_banks.g_bank[0]  wclk                 1.000
u_banks.g_bank[1]  rclk                 1.000
u_banks.g_bank[1]  wclk                 1.000
u_banks.g_bank[2]  rclk                 1.000
u_banks.g_bank[2]  wclk                 1.000
u_banks.g_bank[0]  ren_in               0.302
u_banks.g_bank[0]  wen_in               0.302
u_banks.g_bank[1]  ren_in               0.283
u_banks.g_bank[1]  wen_in               0.283
u_banks.g_bank[2]  ren_in               0.280
u_banks.g_bank[2]  wen_in               0.280
=================  ======  ==================


Buses
=====

Toggles are counted for each bit per cycle of ``clk`` over the whole workload
run (5777 ns, traffic from 88 to 5161 ns). The figures come from the top's
activity, at its ports and at the partition pins of all four slices.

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

The payload carries random codewords with ``ing_valid`` high in 83.4% of the
cycles, so every data bus toggles at about 0.42 per bit and cycle. The busiest
control bits are the word and read addresses' bit 0 and ``cor_time``, which
toggle in almost every cycle, whether or not a correction is valid.


Largest consumers
=================

The three largest consumers are the SRAMs, the ingress broadcast and the clock
trees. Every saving below is an estimate and was not tried.

SRAMs (118.4 mW, 65.8%). The typical view charges 1.345 units of internal
energy for each transition of ``rclk`` and of ``wclk``. Both pins are tied to
``clk`` in ``hpcd_sram_128x64``, so each SRAM costs 5.72 mW whether or not it is
accessed. Its enables are high in 29% of the cycles on average. With each port
clock gated by its own enable, the Liberty part of 17.15 mW a slice would fall
to 17.15 x 0.29 = 5.0 mW, which saves 4 x 12.15 = 48.6 mW, or 27% of the block.
The 48 mW of ``power.macro_mw`` is a fixed figure of the configuration and
would not change. The saving rests on the typical-only view, whose only power
is clock pin power. A real SRAM gates most of its clock internally, so the
real saving can be much smaller. The cost is two ICGs for each SRAM (24 in
all), a wrapper with separate read and write clocks, and the gate's delay on
the SRAM clock, which the tree builder must balance against the 218 ps
clock-to-output path into ``egr_data``. The enables already settle before the
edge, because the SRAM needs them there. Latency does not change.

Ingress broadcast (13.2 mW, 7.4%). It consists of the top's ingress bus
buffers (5.32 mW), its stations (4.08 mW, of which the four copies of station 3
take 1.99 mW) and the slices' input registers and ingress buffers
(4 x 0.96 mW). Each slice needs the whole word only for the words whose row
component it owns, which is half of them (see the specification's section
Frame layout). If each copy of station 3 held the 192 bits outside its slice's
positions on the other words, those bits would stop toggling for half the
words. Taking half of the top's ingress buffers as lying after station 3, the
saving is 0.75 x 0.5 x (1.99 + 2.66 + 3.83) = 3.2 mW, or 1.8% of the block.
The cost is four clock gates or 768 hold multiplexers in station 3, with an
enable decoded one station earlier from the word index. Latency does not
change. The slices' row fold must already ignore those bits on the words
whose row they do not own. That was not checked, so it needs a review of
``u_fold`` and a run of the testbench.

Clock trees (12.9 mW, 7.2%). These are the slices' trees (4 x 2.32 mW), the
top's (2.70 mW) and the crossbar's (0.90 mW). The top's 3958 registers on
``clk`` are mostly the 256-bit ingress and egress stations, which load in
every valid cycle. Gating them on ``ing_valid`` would save at most the idle
share of their branches, 2.70 x 0.8 x 0.166 = 0.36 mW in this workload and
nothing at full line rate. No cheap cut was found. The trees shrink mainly
with the register count.

The syndrome sets come next (12.1 mW, 6.7%). The loading set's 1152 registers
take 1.65 mW in each slice and are clocked in every valid cycle in groups of
144. A gate on each component's fold term would skip about half of these
clocks for random payload, which saves about 0.5 x 1.65 x 4 = 3.3 mW. The
cost is 64 gates in each slice instead of 8, with the enable computed from the
fold term in the densest logic of the slice, which puts the setup margin there
at risk.


Not checked
===========

The figures are those of the typical corner without glitch power. The SRAM
power and the top's partition figures are estimates, as stated above. The
split of the top's ingress buffers between the hops before and after station
3 was not measured. The slice's activity is that of its own sign-off run, which
the top applies to all four copies. No saving above was tried on the design.
