Release 1.4.1
=============

Release 1.4.1 mends faults of release 1.4's register ring, its clock-domain
crossings and its hand-off constraints, and changes nothing else. Run r22
built the first three mends (``runs/r22-ring-and-crossing.rst``). A review of
that build found three faults in the crossing (design review, RR-1 to RR-3),
and run r23 built the release after their mend.

- A hop-0 read run longer than three bytes cleared FLAGGED and loaded the
  high-byte snapshots. Its side effects now wait for the edge that samples
  the idle cycle after the data byte (commit 6cb989b).
- A core reset cleared the counters' held copy with its toggle, so the copies
  read 0 during about half of all core resets and a copy in flight could be
  torn. Held data now changes only with a send (2cb53b3).
- With held data kept, a reset that cleared a toggle of 1 made the receiver
  take the last data sent once more, which after a ring reset was an old
  count that set FLAGGED (RR-1). Held data now carries the toggle value of
  its send as a tag, and the receiver takes it only when the synchronized
  toggle changes to that value (9556a54).
- At ring clocks slower than 4.0 ns a short core reset could send the zero
  copy while the copy before it was still being taken (RR-2), and the
  power-up rule needed both clocks running (RR-3). The interface now asks
  for ``rst_n`` low for at least three ring periods there and for both
  clocks during power-up (b09bf7a).
- The hand-off SDCs set an unexpanded ``$core_period`` in a variable that
  the constraints never read. They now set ``CORE_PERIOD`` to 869.6 unless
  the environment gives it (42d0659).

The tags also let the locked bench catch the top's mutant 26 (the second
stage of the configuration's synchronizer inverted), which the sign-off
command had never decided in a proof since release 1.1. The top's mutant
check passes, and its pending row is gone (156aaa9).

Tests
-----

``make own-ring`` and ``make own-crossing`` failed before each mend and pass
after it. The ring reset and core reset case failed on the crossing of
2cb53b3 after copy 3, where the counters' toggle is 1::

    FAIL FRAMES low in a core reset after a ring reset, copy 03: read 03, expected 00
    FAIL STATUS after a ring reset and a core reset, copy 03: read 01, expected 00
    FAIL ring bench: 2 misses

The proof failed at its first step when the counters' tag took the old
toggle instead of the new one. RR-2 cannot be shown in RTL simulation, and
its bound is in the specification's copy margin.

Build and sign-off
------------------

Run r23 built commit 156aaa9 from a clean clone at ``/work/hpcd-r23``,
beside the project's checkout, with ``build/`` a link to a new, empty
folder, by the steps of r21 and r22. The lock passed. ``make signoff`` took
55 minutes and gave ``SIGNOFF PASS`` at every level::

    hpcd_slice  SIGNOFF PASS hpcd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    hpcd_xbar   SIGNOFF PASS hpcd_xbar: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    hpcd_top    SIGNOFF PASS hpcd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    scan       FAIL  FAIL scan shift: hpcd_top
    FAIL own checks: scan
    not signed off: own-checks

The own scan check failed on the specification's table alone::

    FAIL chain 24: 149 flops, 148 specified

since the configuration's tag is a ring_clk flop. Commit 0e423b7 gives the
ring chain 149 flops. On r23's build at commit b7a1f98, ``make own-checks``
and ``make own-ir`` then passed (see below). The release runs gave::

    SIGNOFF PASS hpcd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hpcd_xbar: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS hpcd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's mutant check caught 26 of 30, with survivors 9, 10, 11 and 12,
and passed its control draw. ``make own-survivors`` keeps these four and
proved each in its scope.

``make handoff-copy`` at b7a1f98, with r23's bus plan tables, wrote the
hand-off folder, and ``make handoff-flat`` on it alone gave::

    PASS flat timing func slow: setup +31.4 ps, hold +25.9 ps, worst port margin +6.2 ps
    PASS flat timing func fast: setup +202.2 ps, hold +11.4 ps, worst port margin +8.1 ps
    PASS flat timing func slow: setup +102.8 ps, hold +25.9 ps, worst port margin +21.4 ps   (CORE_PERIOD=941)
    PASS flat timing func fast: setup +273.6 ps, hold +11.4 ps, worst port margin +8.1 ps    (CORE_PERIOD=941)

Against release 1.4
-------------------

==================================  ========================  ========================
figure                              r21 (1.4)                 r23 (1.4.1)
==================================  ========================  ========================
setup, slice / crossbar / top       +28.2 / +40.5 / +83.5     +28.2 / +40.5 / +83.4
hold, slice / crossbar / top        +12.1 / +10.7 / +18.5     +12.1 / +10.7 / +18.9
flat setup / hold                   +27.6 / +11.4             +31.4 / +11.4
worst port budget margin            +3.6                      +6.2
at 0.941 ns: setup / port margin    +99.0 / +8.4              +102.8 / +8.1
power, block / top cells            138.98 / 19.40 mW         138.26 / 18.68 mW
power at 0.941 ns, block            132.38 mW                 131.71 mW
IR in sum, VDD / VSS                1.77 / 1.71%              1.77 / 1.71%
SLVT, top / all                     5.1 / 4.2%                6.4 / 4.3%
utilization, top                    78.3%                     78.0%
cells, top                          24,190                    22,440
cells routed, all levels            169,627                   167,877
cells synthesized, all levels       133,920                   133,890
mutants caught, top                 25 of 30                  26 of 30
==================================  ========================  ========================

Slack is in ps at the sign-off corners. The slice's and the crossbar's
layouts, netlists and parasitics equal those of a build at tag ``v1.4`` to
the byte, and their sign-off figures equal r21's. The top has 10 more
synthesized cells than release 1.4's and 1,750 fewer routed cells: 11,680
buffers against 13,436 in a build at ``v1.4``, and 4,129 flops against
4,127, the two tags. Its clock tree reaches the partitions' clock pins within 16 ps at
SS (216.1 to 232.2 ps). Coverage is unchanged (99.7% and 98.9%, 100%, 99.9%
and 99.7%), and the slice and the crossbar caught 30 and 26 of 30 mutants,
as in r21.

Not checked
-----------

The sign-off command's benches never send a read run longer than three
bytes, so only ``make own-ring`` exercises the idle-cycle condition of a
read's side effects. The bound of RR-2 is worked in the specification and
not simulated. ``make paths-hpcd_slice`` was not run again, and the reason
of its STA-2200 stop in r21 is still not found.
