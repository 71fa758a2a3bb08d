Survivor proofs at the top and patience
=======================================

The top's mutant check catches 25 of its 30 drawn mutants and needs 26. The
sign-off command replaces a survivor that its proof shows to change no
output, and patience is documented to multiply every tool's time-out. Two
mutant runs of the top tested whether patience lets those proofs decide the
five survivors. They ran on the RTL and bench of commit ae0a283, with the
top's configuration as commit 398ff65 has it. The first used a scratch copy
of the top's configuration under ``build/`` with ``patience = 8`` added at
its top level, and the second the configuration as committed, which sets no
patience and so runs at 1::

    signoff run -j 4 <copy with patience = 8> --only mutants --out build/...
    signoff run -j 4 signoff/hpcd_top.toml --only mutants --out build/...

The copy keeps the name ``hpcd_top``, so the pending row applies to both.

Proof limits
------------

Each survivor's proof is an ABC run on the proof model, and both runs wrote
the same command line for it, with the same CPU limit. Survivor 8 at
patience 8::

    prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof8.blif; strash; miter proof.aig;
      scleanup; &get; &lcorr; &scl; &scorr; &put; dprove -r -m -j -F 2 -V 0 -A 8 -E 500'

Survivors 9, 10, 11 and 26 differ only in the file name, and at patience 1
all five lines are the same to the byte. Every one of the ten proof logs is
empty. Building the proof model took 751 s at patience 8 and 715 s at
patience 1 (10.4 GB at its peak), and both runs noted::

    note: survivors were not tried for differences that no output uses: the design is too large

The limits of the mutant bench runs (``ulimit -S -t`` of 13 to 20 s) do not
follow patience either, and differ by at most a second between the runs.
Together with r10's runs at patience 4 and 12, the survivors' proofs ran
under 20 s of CPU at four values of patience. The command cannot decide
them at this design's size, which makes the open row a fault of the command.

==========================  ==============  ==============
figure                      patience 8      patience 1
==========================  ==============  ==============
verdict                     OPEN            OPEN
mutants caught              25 of 30        25 of 30
control mutants caught      16 of 20        16 of 20
survivors                   8, 9, 10, 11,   8, 9, 10, 11,
                            26              26
survivor proof CPU limit    20 s            20 s
proof model build           751 s           715 s
mutant check                1203 s          1177 s
==========================  ==============  ==============

The survivors as ``mutants/mutants.csv`` gives them, the same in both runs:

======  =============================================================================
number  change
======  =============================================================================
8       ``hpcd_xbar_port.sv:67``, reset condition stuck at 1 in the logic of
        ``u_xbar.g_port[2].u_port.flip_addr``
9       ``hpcd_slice_flip.sv:30``, ``u_slice3.reset_n`` stuck at 1 in
        ``write <= 1'b0;``
10      ``hpcd_slice_schedule.sv:61``, ``!rst_n`` stuck at 0 in the logic of
        ``u_slice2.u_schedule.passes``
11      ``hpcd_counters.sv:35``, bit 3 of the reset value of ``u_counters.passes``
        inverted
26      ``hpcd_sync.sv:10``, ``u_crossing.u_config_sync.second`` inverted
======  =============================================================================

Own check
---------

``make own-survivors`` stands in for the five. ``tests/cases/top_survivors.toml``
lists each survivor with its change as the draw gives it and a text edit
that makes exactly that change. The edit must be found once, at the line
that the draw names. Where the instance path has no generate loop, every
module on it gets a copy of its own, so that the change reaches that
instance alone. Survivor 8 lies behind the ports' generate loop and reaches
all four crossbar ports, and survivor 10 reaches both decoders'
``passes``. Every bench run of ``design.json`` then runs on the changed copy
in the simulator, after all of them have passed on an unchanged copy.

Each survivor also gets a proof in the module that holds it. Both the
unchanged and the changed module are driven from the same inputs, each
from its own arbitrary start state. The resets are held for the edges given
in the list and are free after that, so resets in mid-traffic are covered.
ABC's PDR then proves the outputs equal in every later cycle, and a cover
trace that leaves the reset shows that the proof is not empty. A proof
that ends without an answer is printed as undecided, and one that finds a
difference fails the check, as does a bench run that fails or gives no
verdict. Three proofs need a condition that the argument in the record of
the top's mutants (section Cause and fix) supplies:

* 8: ``flip_addr`` is compared only while ``flip_valid`` is 1.
* 9: ``flip_valid`` is low from the first reset edge on, as the slice's
  input register gives it, and the first reset cycle is not compared,
  because the write in flight lands there.
* 10: ``stat_passes`` is not compared, because the top reads only slice 0's.

::

    survivor  place                      applied to                change        bench runs     proof
    8         hpcd_xbar_port.sv:67       every instance            applied once  11 of 11 pass  proved
    9         hpcd_slice_flip.sv:30      u_slice3.u_flip           applied once  11 of 11 pass  proved
    10        hpcd_slice_schedule.sv:61  u_slice2.u_schedule       applied once  11 of 11 pass  proved
    11        hpcd_counters.sv:35        u_counters                applied once  11 of 11 pass  proved
    26        hpcd_sync.sv:10            u_crossing.u_config_sync  applied once  11 of 11 pass  proved

    PASS survivors: 5 applied once, every bench run passes on each copy; proofs in their scopes: 5 proved

The check took 3 minutes on 4 cores, 124 s of it in the proof of 26, whose
scope has both clocks. It fails on a bad list. With an entry whose text is
not in the RTL, the inverted ``ring_core_ready_rise`` of survivor 23, a
``flip_valid`` without its reset, and 9 and 10 without their conditions, it
gave::

    FAIL survivor 108 (hpcd_xbar_port.sv:67): the original text is found 0 times in rtl/hpcd_xbar_port.sv
    FAIL survivor 123 (hpcd_crossing.sv:75, u_crossing): 10 of 11 runs pass, caught by test=resend,ring_period_ns=30;
      proof differs: hpcd_crossing, reset held 3 edges: ring_core_ready_rise differs at step 9
    FAIL survivor 208 (hpcd_xbar_port.sv:71, every instance): 11 of 11 runs pass; proof differs: hpcd_xbar_port,
      reset held 1 edge: busy, flip_valid differs at cycle 1
    FAIL survivor 209 (hpcd_slice_flip.sv:30, u_slice3.u_flip): 11 of 11 runs pass; proof differs: hpcd_slice_flip,
      reset held 2 edges: busy, write differs at cycle 4
    FAIL survivor 210 (hpcd_slice_schedule.sv:61, u_slice2.u_schedule): 11 of 11 runs pass; proof differs:
      hpcd_slice_schedule, reset held 1 edge: stat_passes differs at cycle 3
    FAIL survivors: 108, 123, 208, 209, 210

Open
----

The proofs cover the module that holds each survivor, not the top. That the
differences they leave open never reach a port rests on the argument and the
bench runs alone: the SRAM pins that an idle ``flip_addr`` drives (8), the
flipped bit written in the first reset cycle, which no later read may see
(9), and slice 2's unused ``stat_passes`` (10). The bench runs are four-state
simulations, whereas the sign-off command runs the bench in Verilator. The
mutant counts of the sign-off command are unchanged, so the row stays in
``signoff/pending`` with the reason that it is a fault of the command.
Gate-level runs of the changed copies were not made.
