Ring node and crossing mends, first build
=========================================

Run r22 was the first release build of the mends of three faults of release
1.4. A review of it then found three more faults in the crossing (design
review, RR-1 to RR-3), and run r23 built the release after their mend
(Release 1.4.1). The figures below are r22's.

A hop-0 read run longer than three bytes cleared FLAGGED and loaded the
high-byte snapshots of FRAMES, UNCORRECTABLE and CORRECTED, because the ring
node took these side effects at the edge after the data byte without looking
at the byte that edge samples. They now wait for that edge to sample an idle
cycle, as writes already did (commit 6cb989b).

A core reset cleared the counters' held copy together with its toggle. A
toggle cleared from 1 was taken by the ring node as a send, so the copies read
0 during about half of all core resets, and a clear close to a ring edge that
was taking a copy in flight could load a torn count and set FLAGGED with no
flagged frame. The ring reset cleared the configuration's held data in the
same way. Each reset now clears the toggle alone, and held data changes only
with a send (commit 2cb53b3). Since the held data has no reset, both resets
must be low together at power-up, which the interface now states.

The hand-off script wrote ``set ::CORE_PERIOD {$core_period}`` at the head of
every functional-mode SDC, a placeholder in a variable that the constraints
never read. It now resolves the value from the configuration's ``[vars]`` and
sets the environment's ``CORE_PERIOD`` unless it is already set (commit
42d0659).

Tests
-----

``make own-ring`` (a bench of its own at the top's ports) and ``make
own-crossing`` (a proof by k-induction that held data changes only with its
toggle) were committed first (78aa796) and failed on release 1.4's RTL::

    FAIL STATUS after a four-byte read of STATUS: read 00, expected 01
    FAIL FRAMES low during a core reset after copy 03: read 00, expected 03
    FAIL FRAMES high after a four-byte read of FRAMES low: read 01, expected 00
    FAIL ring bench: 5 misses
    failed assertion hpcd_crossing_held_check._witness_.check_74 at crossing_held_check.sv:63 step 1

Both pass on the mended RTL. In r22 the bench ran in Verilator. From commit
100b417 it runs in the project's simulator, where it took 1.8 s, passed on
the mended RTL and failed with the same 5 misses on release 1.4's. A
configuration whose variable named ``$core_perod`` stopped the hand-off
script with FAIL.

Build and sign-off
------------------

Run r22 built commit d0d87be from a clean clone at ``/work/hpcd-r22``,
beside the project's checkout so that the sign-off command finds the locked
files, with ``build/`` a link to a new, empty folder, by the steps of r21:
``make -j2 signoff SIGNOFF_FLAGS=--record``, ``signoff run --release`` at
every level, ``make handoff-copy``, ``make handoff-flat`` at both grades,
``make power-baseline POWER_BEFORE=runs/r21-power.rst``, ``make
timing-baseline``, ``make power-nominal``, ``make bus-plan``, the pictures
and ``make ir-map``. The lock passed. ``make signoff`` took 58 minutes::

    hpcd_slice  SIGNOFF PASS hpcd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    hpcd_xbar   SIGNOFF PASS hpcd_xbar: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    hpcd_top    SIGNOFF OPEN hpcd_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
    crossing   PASS  PASS crossing held data: changes only with its toggle, in both directions (k-induction)
    ring       PASS  PASS ring bench
    survivors  PASS  PASS survivors: 5 applied once, every bench run passes on each copy; proofs in their scopes: 4 proved, 1 undecided
    PASS own checks

The release runs gave::

    SIGNOFF PASS hpcd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hpcd_xbar: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL hpcd_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

The survivors' stand-in passed with one proof undecided: survivor 26 (the
second stage of the configuration's synchronizer inverted), proved in
``hpcd_crossing``, timed out at 300 s beside the top's sign-off run. Its
held data now starts free in both copies of the proof's miter, which makes
the proof longer. Alone, ``abc pdr`` proved it in 166 s. Commit eb8e706 makes
the check fail on any proof that does not finish and gives each proof 900 s.
On r22's build it then failed with a limit of 5 s (survivors 11 bounded and
26 undecided) and passed with the default, every survivor proved.

Only the top's inputs changed. The slice's and the crossbar's layouts,
netlists and parasitics equal those of a build at tag ``v1.4`` to the byte,
and their sign-off figures equal r21's. The bus plan's tables were written
again from the new top. The hand-off SDCs of functional mode now begin::

    set ::SIGNOFF_MODE func
    if {![info exists ::env(CORE_PERIOD)]} {
      set ::env(CORE_PERIOD) {869.6}
    }
    set ::CORE_PERIOD $::env(CORE_PERIOD)

``make handoff-copy`` wrote 22 files of 218.1 MB, and ``make handoff-flat``
on that folder alone gave::

    PASS flat timing func slow: setup +31.4 ps, hold +25.9 ps, worst port margin +2.9 ps
    PASS flat timing func fast: setup +207.2 ps, hold +11.4 ps, worst port margin +6.4 ps
    PASS flat timing func slow: setup +102.8 ps, hold +25.9 ps, worst port margin +20.7 ps   (CORE_PERIOD=941)
    PASS flat timing func fast: setup +278.6 ps, hold +11.4 ps, worst port margin +6.4 ps    (CORE_PERIOD=941)

Against release 1.4
-------------------

==================================  ========================  ========================
figure                              r21 (1.4)                 r22 (1.4.1)
==================================  ========================  ========================
setup, slice / crossbar / top       +28.2 / +40.5 / +83.5     +28.2 / +40.5 / +65.0
hold, slice / crossbar / top        +12.1 / +10.7 / +18.5     +12.1 / +10.7 / +18.6
flat setup / hold                   +27.6 / +11.4             +31.4 / +11.4
worst port budget margin            +3.6                      +2.9
at 0.941 ns: setup / port margin    +99.0 / +8.4              +102.8 / +6.4
power, block / top cells            138.98 / 19.40 mW         138.31 / 18.73 mW
power at 0.941 ns, block            132.38 mW                 131.76 mW
IR in sum, VDD / VSS                1.77 / 1.71%              1.77 / 1.71%
SLVT, top / all                     5.1 / 4.2%                4.6 / 4.1%
utilization, top                    78.3%                     78.0%
cells, top                          24,190                    22,714
cells routed, all levels            169,627                   168,151
cells synthesized, all levels       133,920                   133,888
mutants caught, top                 25 of 30                  25 of 30
==================================  ========================  ========================

Slack is in ps at the sign-off corners. The top's synthesized netlist has 8
more cells than release 1.4's, and laying it out again gave 1,468 fewer
buffers (11,968 against
13,436 in a build at ``v1.4``) with the same 4,127 flops. Its clock tree now
reaches the partitions' clock pins 231.3 to 268.6 ps after the top's pin at
SS, where r21's reached them within 233.0 to 236.0 ps. The crossbar's pin is
the latest, so the skew between the crossbar and the slices grew to 40.9 ps
at SS, and the worst port margin fell by 0.7 ps at slice 0's ``egr_data``.
Flat timing still passes at both grades.

The top's draw of mutants holds the same five survivors (9, 10, 11, 12 and
26) and again decides none of them within the command's CPU limit, so the
top's row keeps its ``tool:`` reason. One control mutant fell on the new
enable of the configuration's held data and was caught. The slice caught 30
of 30 and the crossbar 26 of 30, as in r21. Coverage is unchanged (99.7% and
98.9%, 100%, 99.9% and 99.7%).

Not checked
-----------

The sign-off command's benches never send a read run longer than three
bytes, so only ``make own-ring`` exercises the idle-cycle condition of the
read's side effects, and the sign-off mutant draw cannot count it.
``make paths-hpcd_slice`` was not run again, and the reason of its
STA-2200 stop in r21 is still not found.
