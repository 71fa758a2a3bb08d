SRAM port clock gating
======================

The power baseline of release 1.2 (run r15) found 65.8% of the block's
power in the SRAMs, whose typical view charges all of it to the clock pins,
while every port is enabled in 28 to 30% of the cycles. Run r16 built the
first measure that the baseline named: each SRAM's read and write clock
through a clock gate of its own, enabled by that port's enable, with
``scan_en`` as the test enable (commit fc5652e). Every level was rebuilt in
the working build from the files that commits fc5652e to abd1923 hold and
run through the sign-off command, then through ``make own-checks``,
``make paths-hpcd_slice`` and ``make power-baseline``. The release number
was 1.3 already (commit 9be6750).

Clock tree
----------

The first layout drove each SRAM pin straight from its gate. An ICGx1 gave
the 25 fF pin an edge of 390 ps and clocked the SRAM about 170 ps after its
registers, and hold repair then added 2,525 buffers at the tree stage::

    1   25.6  389.8  174.2 1318.9 ^ u_banks.g_bank[0].u_sram.u_read_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
    worst slack min -83.8

The tree stage now takes each gate off the clock before the tree is built,
hangs it on a branch after it, and puts a BUFx12f beside the SRAM pin
(commit 0af4d66). On the branch that feeds the nearest register leaf, the
SRAM was clocked at 344 ps, 22 ps later than in r15, and hold repair added
1,532 buffers against r15's 1,227. Two levels above the leaf, where the
gate and the buffer stand in for the last branch buffer and the leaf, it was
clocked at 317 ps and repair added 1,374. The second is the committed one.

``make paths-hpcd_slice`` on the routed slice gave, for the worst pin of each
kind over the three SRAMs (arrivals midway between early and late, in ps)::

    SRAMs in func mode, setup at the slow corner
      u_banks.g_bank[2].u_sram.u_macro   write       273.4     262.4 262.5   +10.9  +142.9  u_flip.write_addr[2]$_DFF_P_/QN
      u_banks.g_bank[0].u_sram.u_macro   data        282.3     268.0 269.8   -14.2  +510.4  u_banks.egr_data[54]$_DFF_P_/D
      u_banks.g_bank[2].u_sram.u_macro   read gate   192.5     262.4 262.4   -69.9  +207.6  flip_addr_in[1]$_DFF_P_/QN
    SRAMs in func mode, hold at the fast corner
      u_banks.g_bank[1].u_sram.u_macro   read        145.5     140.4 144.3    -3.6   +25.2  flip_addr_in[0]$_DFF_P_/QN
      u_banks.g_bank[2].u_sram.u_macro   write gate  104.0     141.9 141.9   +37.9  +140.0  u_flip.write_bank[1]$_DFF_P_/QN

The six SRAM pins of the slice are clocked 273.0 to 282.3 ps at SS and
144.0 to 151.0 ps at FF, their registers 262.4 to 269.8 and 140.4 to 146.4
ps. Shift mode gave the same arrivals and no smaller slack. The read data
reaches ``egr_data`` with +510.4 ps at SS.

Power
-----

The power check on the workload at TT (``make power-baseline``, compared
with r15's record) gave:

==========  ======  ======  =======  =====
level       r15     r16     change   %
==========  ======  ======  =======  =====
slice        39.90   27.91   -11.99  -30.0
crossbar      3.01    3.01    +0.00   +0.0
block       179.92  132.54   -47.38  -26.3
==========  ======  ======  =======  =====

In a slice the SRAMs' Liberty share fell from 17.607 to 5.406 mW (-69.3%),
the six gates take 0.007 mW, and the rest moved by +0.208 mW, most of it in
the ingress bus buffers (+0.111) and the repair buffers (+0.051) of the new
layout. The top's own cells rose from 17.30 to 17.87 mW, in its ingress and
egress bus buffers (+0.467 and +0.115). Each gate opens in 28.0 to 30.2% of
the cycles, as its port's enable. All three goals were met, and no further
measure was needed.

Sign-off
--------

==========  =======  =======  =======  =======  ======  ======  ========================
level       setup    r15      hold     r15      cells   r15     verdict
==========  =======  =======  =======  =======  ======  ======  ========================
slice       +56.0    +48.6    +11.5    +7.3     32,516  32,241  FAIL on record alone
crossbar    +35.9    +35.9    +8.8     +8.8     14,325  14,325  PASS
top         +32.1    +99.0    +12.2    +11.5    21,810  20,166  FAIL on levels, record
==========  =======  =======  =======  =======  ======  ======  ========================

Slack is in ps at the sign-off corners. The slice's record check failed on
its power and wire length, which moved by design, and the top's levels check
on the slice's verdict. The top's mutant check stayed open at 25 of 30, with
the same five survivors as in r15 and each survivor's proof under
``prlimit --cpu=20`` with an empty log. Every own check passed once the
scan table's parser had been given the specification's new table of SRAM
clocks as a list table (its first run stopped on that table as an unparsed
row of the scan table). Flat timing gave setup +25.7 ps, hold +10.2 ps and a
worst port margin of +9.0 ps (r15: +7.9). Static IR drop was 0.16% in the
slice and 1.50% and 1.44% at the top (VDD, VSS), 1.67% and 1.60% in sum.

The crossbar's RTL, scripts and settings did not change, and its layout is
r15's. The slice's outline shrank from 141.64 x 69.39 to 141.48 x 69.12 um,
because its core is sized from the synthesized area, and it has 275 more
cells (0.9%). The top lost 66.9 ps of setup. Its worst path is still
``in_valid`` through the ingress station's fan-out into ``word_data``: the
path now has five stages of repair buffers in place of three and one hold
buffer more, and its reference arrival lies 26 ps later. In r15 the top's
tree stage found setup misses and rebuilt that fan-out, removing 1,230
buffers. In r16 it found none (+37.2 ps after the tree), so placement's
buffers stayed, which also accounts for the top's 1,644 extra cells and its
higher SLVT share (9.0% against 6.7%).

Not checked
-----------

The SRAM's typical view has power on its clock pins alone, so the saving is
what that view states. A real SRAM gates much of its clock inside, and the
saving on silicon can be far smaller. Glitch power is not counted.
