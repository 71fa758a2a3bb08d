Release 1.3
===========

Release 1.3 recovers power at the workload by gating each SRAM port clock of
a slice with that port's enable (run r16, SRAM port clock gating). Run r17
built and judged it from a clean checkout of commit 9281d8e, with
``build/`` a link to a new, empty folder, by::

    make -j2 signoff SIGNOFF_FLAGS=--record
    signoff run -j 4 --release signoff/LEVEL.toml --out build/release/LEVEL
    make handoff
    make handoff-flat
    make power-baseline
    make timing-baseline

The release runs of the slice and the crossbar went side by side, then the
top's with 8 cores. ``make paths-hpcd_slice``, ``make bus-plan``,
``make picture-hpcd_slice``, ``make picture-hpcd_top`` and ``make ir-map``
followed on the same build. The power record and the timing baseline of
release 1.3 are ``runs/r17-power.rst`` and ``runs/r17-timing-baseline.rst``.

A first start at commit 4c2695e was stopped in its partitions' sign-off
runs, because the bus plan's tables of that commit were still release 1.2's
and the hand-off carries them. Commit 9281d8e renews them from r16's
identical layouts, and r17 then ran from a new clone and an empty folder.

The checkout lay outside the project's parent folder, so every run gave the
lock check as not applicable. ``signoff run --only lock`` at every level in a
checkout of 9281d8e beside the locked files passed (3 of 3 items each), and
``signoff lock`` there gave ``LOCK PASS``.

Build and sign-off
------------------

``make signoff`` took 53.5 minutes and ended::

    hpcd_slice  SIGNOFF PASS hpcd_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    hpcd_xbar   SIGNOFF PASS hpcd_xbar: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    hpcd_top    SIGNOFF OPEN hpcd_top (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults, record
    PASS own checks
    PASS static IR drop: partition and hpcd_top within 3% on every rail
    not signed off: hpcd_top

Every level's layout, netlist, parasitics and views equal r16's to the byte,
and every sign-off figure of r17 equals r16's, the bench's run times aside.
The one difference is the crossbar's control draw of the mutant check, 18 of
20 caught in r17 (as in r15) and 19 of 20 in r16, where one survivor was
proved equivalent within the proof's time limit.

The release runs at the release bars took 40 minutes::

    SIGNOFF PASS hpcd_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hpcd_xbar: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL hpcd_top (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, faults

The top fails on its mutant check alone (25 of 30 caught, 26 needed), which
a release run allows no pending row for. The record check passed at every
level against the figures that the first run had recorded.

``make handoff`` wrote 22 files of 219.3 MB into ``build/handoff`` with
their manifest. ``make handoff-flat`` on that folder alone passed in both
modes at SS and FF::

    PASS flat timing func slow: setup +25.7 ps, hold +29.9 ps, worst port margin +26.7 ps
    PASS flat timing func fast: setup +259.4 ps, hold +10.2 ps, worst port margin +9.0 ps
    PASS flat timing shift slow: setup +619.9 ps, hold +29.9 ps, worst port margin +26.7 ps
    PASS flat timing shift fast: setup +772.8 ps, hold +10.2 ps, worst port margin +9.0 ps

``make bus-plan`` on this build wrote tables equal to the committed ones.
The layout pictures of the slice and the top and the top's IR maps were
drawn from this build.

SRAM clocks
-----------

``make paths-hpcd_slice`` on r17's slice gave every SRAM port and gate in
functional mode (arrivals midway between early and late, the registers'
range over the paths of each row, in ps)::

    SRAMs in func mode, setup at the slow corner
      clock arrivals midway between early and late, registers as the earliest and latest on those paths
      SRAM                               paths       clock       registers    skew   slack  worst path
      u_banks.g_bank[0].u_sram.u_macro   write       282.1     262.4 262.5   +19.6  +143.5  u_flip.write_addr[2]$_DFF_P_/QN
      u_banks.g_bank[0].u_sram.u_macro   read        282.3     262.5 268.6   +13.7  +303.9  unload_bank[1]$_DFF_P_/QN
      u_banks.g_bank[0].u_sram.u_macro   data        282.3     268.0 269.8   -14.2  +510.4  u_banks.egr_data[54]$_DFF_P_/D
      u_banks.g_bank[0].u_sram.u_macro   loop        282.3     282.3 282.3    -0.2  +429.1  u_banks.g_bank[0].u_sram.u_macro/wdata_in[19]
      u_banks.g_bank[0].u_sram.u_macro   read gate   201.0     262.4 262.4   -61.4  +243.1  flip_addr_in[1]$_DFF_P_/QN
      u_banks.g_bank[0].u_sram.u_macro   write gate  201.0     262.4 262.4   -61.4  +228.6  u_banks.write_bank[0]$_DFF_P_/QN
      u_banks.g_bank[1].u_sram.u_macro   write       273.0     262.4 262.5   +10.5  +145.3  u_flip.write_addr[2]$_DFF_P_/QN
      u_banks.g_bank[1].u_sram.u_macro   read        273.7     262.5 268.6   +11.2  +365.4  u_flip.write_addr[2]$_DFF_P_/QN
      u_banks.g_bank[1].u_sram.u_macro   data        273.7     268.0 269.8    -5.7  +567.6  u_banks.egr_data[51]$_DFF_P_/D
      u_banks.g_bank[1].u_sram.u_macro   loop        273.7     273.7 273.7    -0.7  +544.8  u_banks.g_bank[1].u_sram.u_macro/wdata_in[35]
      u_banks.g_bank[1].u_sram.u_macro   read gate   192.6     262.4 262.4   -69.9  +266.2  flip_addr_in[1]$_DFF_P_/QN
      u_banks.g_bank[1].u_sram.u_macro   write gate  192.5     262.4 262.4   -69.9  +227.8  u_banks.write_bank[0]$_DFF_P_/QN
      u_banks.g_bank[2].u_sram.u_macro   write       273.4     262.4 262.5   +10.9  +142.9  u_flip.write_addr[2]$_DFF_P_/QN
      u_banks.g_bank[2].u_sram.u_macro   read        273.4     262.4 268.6   +10.9  +313.5  flip_addr_in[1]$_DFF_P_/QN
      u_banks.g_bank[2].u_sram.u_macro   data        273.4     268.0 269.8    -5.1  +549.2  u_banks.egr_data[39]$_DFF_P_/D
      u_banks.g_bank[2].u_sram.u_macro   loop        273.4     273.4 273.4    +0.0  +461.3  u_banks.g_bank[2].u_sram.u_macro/wdata_in[17]
      u_banks.g_bank[2].u_sram.u_macro   read gate   192.5     262.4 262.4   -69.9  +207.6  flip_addr_in[1]$_DFF_P_/QN
      u_banks.g_bank[2].u_sram.u_macro   write gate  192.5     262.4 262.4   -69.9  +317.2  u_banks.write_bank[0]$_DFF_P_/QN

    SRAMs in func mode, hold at the fast corner
      clock arrivals midway between early and late, registers as the earliest and latest on those paths
      SRAM                               paths       clock       registers    skew   slack  worst path
      u_banks.g_bank[0].u_sram.u_macro   write       150.9     141.5 146.4    -9.0   +27.9  u_flip.write_bank[1]$_DFF_P_/QN
      u_banks.g_bank[0].u_sram.u_macro   read        151.0     141.9 144.7    -9.1   +34.7  decoding_bank[1]$_DFFE_PP_/QN
      u_banks.g_bank[0].u_sram.u_macro   data        151.0     143.1 144.9    +7.0  +194.6  u_banks.egr_data[1]$_DFF_P_/D
      u_banks.g_bank[0].u_sram.u_macro   loop        151.0     151.0 151.0    +0.1  +159.1  u_banks.g_bank[0].u_sram.u_macro/wdata_in[26]
      u_banks.g_bank[0].u_sram.u_macro   read gate   110.5     141.9 141.9   +31.4  +149.9  decoding_bank[1]$_DFFE_PP_/QN
      u_banks.g_bank[0].u_sram.u_macro   write gate  110.5     141.9 141.9   +31.4  +142.6  u_flip.write_bank[1]$_DFF_P_/QN
      u_banks.g_bank[1].u_sram.u_macro   write       145.0     141.7 146.4    -3.2   +27.4  u_flip.write_addr[6]$_DFF_P_/QN
      u_banks.g_bank[1].u_sram.u_macro   read        145.5     140.4 144.3    -3.6   +25.2  flip_addr_in[0]$_DFF_P_/QN
      u_banks.g_bank[1].u_sram.u_macro   data        145.5     143.1 144.9    +0.8  +192.4  u_banks.egr_data[26]$_DFF_P_/D
      u_banks.g_bank[1].u_sram.u_macro   loop        145.5     145.5 145.5    +0.4  +145.1  u_banks.g_bank[1].u_sram.u_macro/wdata_in[39]
      u_banks.g_bank[1].u_sram.u_macro   read gate   105.1     141.9 141.9   +36.9  +154.7  decoding_bank[0]$_DFFE_PP_/QN
      u_banks.g_bank[1].u_sram.u_macro   write gate  105.1     141.9 141.9   +36.9  +143.5  u_flip.write_bank[1]$_DFF_P_/QN
      u_banks.g_bank[2].u_sram.u_macro   write       144.0     141.7 146.4    -2.3   +26.3  u_banks.write_valid$_DFF_P_/QN
      u_banks.g_bank[2].u_sram.u_macro   read        144.1     141.7 144.3    +0.0   +27.0  unload_addr[4]$_DFF_P_/QN
      u_banks.g_bank[2].u_sram.u_macro   data        144.1     143.1 144.9    -0.6  +183.6  u_banks.egr_data[26]$_DFF_P_/D
      u_banks.g_bank[2].u_sram.u_macro   loop        144.1     144.1 144.1    +0.0  +156.1  u_banks.g_bank[2].u_sram.u_macro/wdata_in[26]
      u_banks.g_bank[2].u_sram.u_macro   read gate   104.0     141.9 141.9   +38.0  +142.7  decoding_bank[0]$_DFFE_PP_/QN
      u_banks.g_bank[2].u_sram.u_macro   write gate  104.0     141.9 141.9   +37.9  +140.0  u_flip.write_bank[1]$_DFF_P_/QN

Shift mode gave the same arrivals, the same hold slacks at FF and setup
slacks above +9,200 ps at SS, with its 10 ns period. Each SRAM clock pin lies
3.6 to 19.6 ps after the latest register of its rows at SS, and from 2.4 ps
before to 6.3 ps after it at FF.

Against release 1.2
-------------------

==================================  ====================  ====================
figure                              r15 (release 1.2)     r17 (release 1.3)
==================================  ====================  ====================
power, block at the workload        179.92 mW             132.54 mW
power, slice                        39.90 mW              27.91 mW
power, crossbar                     3.01 mW               3.01 mW
setup, slice / crossbar / top       +48.6 / +35.9 / +99.0 +56.0 / +35.9 / +32.1
hold, slice / crossbar / top        +7.3 / +8.8 / +11.5   +11.5 / +8.8 / +12.2
flat setup / hold                   +25.7 / +10.2         +25.7 / +10.2
worst port budget margin            +7.9                  +9.0
IR at the top, VDD / VSS            2.16 / 2.00%          1.50 / 1.44%
IR in sum, VDD / VSS                2.58 / 2.37%          1.67 / 1.60%
SLVT, slice / crossbar / top / all  1.2 / 3.8 / 6.7 / 2.1%  1.4 / 3.8 / 9.0 / 2.6%
utilization, slice / top            56.7 / 78.1%          57.3 / 78.0%
cells, slice / crossbar / top       32,241 / 14,325 / 20,166  32,516 / 14,325 / 21,810
cells routed, all levels            163,455               166,199
cells synthesized, all levels       134,709               133,385
spare cells, slice / crossbar / top 300 / 160 / 300       300 / 160 / 300
==================================  ====================  ====================

Slack is in ps at the sign-off corners. The bench gave a word latency of 270
cycles and a frame interval of 128 in every run, ``make own-bus`` gave
stations of 4, 5 and 7 cycles against the bounds of 5, 6 and 8, and the pin
order and the partitions' pin edges are unchanged.

The slice's setup and hold margins grew in its new layout, and its power fell
by 30.0%. The crossbar is r15's layout. The top gave away 66.9 ps of setup,
because its ``in_valid`` fan-out into the ingress station kept placement's
repair buffers (five stages where r15 had three, and one hold buffer more),
since the top's tree stage found no setup miss that would have made repair
rebuild it, as it did in r15. The same buffers are the top's 1,644 extra cells
and its higher SLVT share, and they take 0.58 mW more in the top's ingress
and egress bus buffers. Static IR drop fell with the power. The slice's
synthesis gives 331 cells fewer than in r15, and its outline is 0.16 um
narrower and 0.27 um lower.

Mutants
-------

========  ============  ============  ==========================================
level     r15           r17           survivors
========  ============  ============  ==========================================
slice     30 of 30      30 of 30      control 95, 100 (both draws as in r15)
crossbar  27 of 30      27 of 30      0, 3, 7; control 91, 106
top       25 of 30      25 of 30      8, 9, 10, 11, 26; control 90, 94, 100, 109
========  ============  ============  ==========================================

Each level drew the same 30 and 20 mutants as in r15, at the same places.
In the slice and at the top one of them sits on the clock pin of a decoding
syndrome row's gate, which the check now names through the net of an SRAM
read gate that shares its source. Both were caught, as in r15. No mutant was
drawn on an SRAM gate's enable or output, and no survivor lies in the new
logic. Each of the top's five survivors was again proved under
``prlimit --cpu=20`` with an empty log, so the top's row in
``signoff/pending`` keeps its ``tool:`` reason, and ``make own-survivors``
passed as its stand-in (5 of 5 proved).

Two probes on scratch copies of the RTL ran the top's bench runs
(``signoff run --only design,bench``). With every read gate's enable tied
to 0, all twelve runs failed, the workload at its first returned word::

    fail run/test=workload,revision=13: BENCH FAIL, after: MISS at edge 366 (343.936 ns): word 0 (slot start 96) has 130 bits changed that carried no error

With it tied to 1, all twelve runs passed. A gate that never closes changes
no data, because the SRAM acts on ``ren_in`` and ``wen_in`` alone, so no
bench run can see it. Only the power check would: with the read clocks
free again, the view's clock pin energy puts a slice at about 34 mW, above
its goal of 29.0 mW (an estimate, not run). This stays listed as a weakness
of the locked bench.

Coverage stayed at 99.7% and 98.9% in the slice, 100% in the crossbar and
99.9% and 99.7% at the top. The gates' enables and clocks toggle in the
workload (each gate open in 28.0 to 30.2% of the cycles).

Older releases against the lock
-------------------------------

``signoff run --only lock`` at every level in a checkout of each older tag
beside the locked files gave::

    v1.0  FAIL  lock  2 of 3 items passed: 1 of 6 locked files are missing or changed: tb/hpcd_tb.sv
    v1.1  FAIL  lock  2 of 3 items passed: 1 of 6 locked files are missing or changed: tb/hpcd_tb.sv
    v1.2  PASS  lock  3 of 3 items passed

at the slice, the crossbar and the top alike. The testbench of releases 1.0
and 1.1 predates REVISION and STATUS, so their sign-off now fails the lock,
and no whole run of theirs can pass or stay open. Their layouts still
rebuild from their tags.

Not checked
-----------

The SRAM has a typical view only, so its share of every power and timing
figure is an estimate. Glitch power is not counted.
