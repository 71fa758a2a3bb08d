Mutant survivors at the top
===========================

The top's mutant check caught 24 of the 30 drawn mutants (26 needed) and
16 of the 20 control mutants (14 needed). The six survivors were taken from
``mutants/mutants.csv`` of a bench and mutants run on the unchanged bench::

    fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    note: survivors were not tried for equivalence: yosys exited with -9

Cause and fix
-------------

Survivor 23 inverts ``ring_core_ready_rise``, so the ring node sends the
configuration at every ring edge instead of once when ``core_ready`` rises.
The core then takes the ring's values within one ring period of leaving
reset instead of after the resend. At the 4.0 ns ring clock both land long
before the first boundary, which is the first slot start whose latched
configuration a window uses, so no port can tell them apart. With a 30 ns
ring clock the resend lands after the first boundary. The new run
``+test=resend +ring_period_ns=30`` writes CONTROL to 0 (decoding off),
resets the core in mid-traffic for three ring periods, releases it so that
``core_ready`` rises just after a ring edge, and sends three frames with two
errors each from the first cycle after the reset. The first must come back
decoded with the reset values and the other two undecoded. The bench times
the resend from the clock edges (edges 1677 to 1679 against a first boundary
at 1663 in that run), and the run fails if the first two boundaries do not
bracket it. The mutant fails the run::

    MISS at edge 1832 (1723.442 ns): word 27 (slot start 1535) differs from the sent codeword in 1 bits

The other five survivors cannot change a port in any input sequence that
begins with a reset:

- 8 (``hpcd_xbar_port.sv:67``, port 2's ``flip_addr`` loses its reset). The
  register differs only in the first reset cycle, always with ``flip_valid``
  at 0. Slice 2 uses ``flip_addr`` only as an SRAM address behind
  ``flip_valid`` or behind the write that follows a flip read, so only an
  idle SRAM pin changes.
- 9 (``hpcd_slice_flip.sv:30``, slice 3's flip ``write`` loses its reset). A
  flip in flight when the reset comes is written in the first reset cycle.
  After a core reset every word that is read was first stored whole by a
  slot started after the reset, so the flipped bit is never read.
- 10 (``hpcd_slice_schedule.sv:61``, slice 2's ``passes`` loses its reset).
  Reads need ``open``, which the reset clears and only a swap sets, and the
  swap clears ``passes``. ``stat_passes`` is loaded only at a capture, which
  follows a swap, and the top reads only slice 0's.
- 11 (``hpcd_counters.sv:35``, reset value of ``passes`` 8 instead of 0).
  ``passes`` is loaded from ``stat_passes`` at the first edge after the
  reset, and LAST_PASSES takes it only with ``capture_ready_decoded``, which
  is 0 in reset and in that first cycle.
- 26 (``hpcd_sync.sv:10``, ``u_config_sync.second`` inverted). The inversion
  reaches both ``config_toggle_synced`` and, an edge later,
  ``config_toggle_seen``, so their comparison is unchanged from the second
  ``clk`` edge after power-up. The core's copy is held at its reset values
  through every core reset.

Scratch copies of the RTL with each of these five changes (10 and 9 in all
four slices) passed all eleven runs, as the argument says.

The bench also checks the resets more exactly. Outputs are checked against
their reset values from the fifth ``clk`` edge and the fourth ``ring_clk``
edge of the first reset, and through every later reset. Words due up to the
fourth edge after ``rst_n`` falls must leave, and bytes sampled up to the
first edge after ``ring_rst_n`` falls must come back. Valid words and bytes
are driven up to the edge before each synchronized reset releases, and must
be ignored. Ring packets pass through the node during every core reset of
the ``core_reset`` run. The interface document now states the last word and
byte before each reset, the resend timing, the 30 ns limit of the ring clock
and that the resend puts no byte on the ring.

Results
-------

==================  ==============  ==============  ===========
figure              slice           crossbar        top
==================  ==============  ==============  ===========
mutants before      30 of 30 (r08)  27 of 30 (r08)  24 of 30
mutants after       30 of 30        27 of 30        25 of 30
control after       18 of 20        18 of 20        16 of 20
lines, branches     99.7, 98.9%     100, 100%       99.9, 99.7%
bench run time      8.9 s           6.6 s           9.5 s
==================  ==============  ==============  ===========

New checks, each run once against a scratch copy of the RTL with a fault
that a plusarg switches on:

=========================================  ===========================  =========================
fault                                      old bench                    new bench
=========================================  ===========================  =========================
one core reset stage too few               fails heavy, core_reset      fails every run
one ring reset stage too few               fails ring_reset             fails every run
ring node ``ring_out_valid`` not reset     passes                       fails ring_reset
egress ``out_valid`` reset to 1            fails at edge 41             fails at edge 5
egress reset one edge early                passes                       fails core_reset, resend
ring node cleared by the core reset        passes                       fails core_reset, resend
``ring_core_ready_rise`` inverted (23)     passes                       fails resend
``+test=resend`` at 4.0 ns                 (run is new)                 fails its guard
=========================================  ===========================  =========================

Open
----

The top still misses 26 of 30 by one mutant. Only the command's proofs
could replace the five survivors, and none was decided in four runs. Two
were ended by the machine's memory, since the proof and spread models take
about 10 GB each::

    note: survivors were not tried for equivalence: yosys exited with -9

In the first the spread model also reached its 15 minute time-out. In the
two runs where the proof model was built (768 s and 838 s), each survivor's
proof ran under a CPU limit of 20 s, at ``patience = 4`` and at
``patience = 12`` alike, and the spread step was left out::

    note: survivors were not tried for differences that no output uses: the design is too large

Patience does not lengthen those proofs, so the top's configuration is left
without it. No test can make the five survivors visible. Scan outputs are
not checked against their reset value of 0, because the stitched netlist
drives them from the chains. Gate-level runs of the changed bench were not
made.
