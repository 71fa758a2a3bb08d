First whole sign-off run of the slice
=====================================

The routed slice of run r05 (commit 294145b) went through a whole run of the
sign-off command (``signoff run signoff/hpcd_slice.toml``, 37 minutes on 4
cores). 26 checks passed, among them bench, coverage, mutants, gatesim, size,
equiv, rtl, structure, crossings, placement, macros, grid, routing, drc, lvs,
power, corners, parasitics, slack, clocks, electrical, sdc, constrained and
exceptions. Two failed::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 1.0689 % (at most 0.75), 7.48 mV at u_banks.g_bank[1].u_sram.u_macro (68.116, 18.048)
            fail drop/VSS: 1.2119 % (at most 0.75), 8.48 mV at u_banks.g_bank[2].u_sram.u_macro (114.61, 17.664)
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for hpcd_slice

The drop peaks at the SRAMs, each taken at 4 mW, which the partition feeds
only from its M5 and M6 straps over them. The grid over the SRAM row has to
be made denser, or fed from more M6 pins on the south edge, to reach the
partition's share of 0.75%. The record check needs ``runs/signoff.csv``,
which the sign-off command writes itself when run with ``--record``. A
slack-only run with ``--record`` then wrote it (setup 0.032439 ns, hold
0.010662 ns); the other figures join it at the next whole run.

=================  ================
figure             value
=================  ================
setup slack, SS    +32.4 ps
hold slack, FF     +10.7 ps
power (workload)   39.9 mW
IR drop, VDD       1.07%
IR drop, VSS       1.21%
cell area          4,398.7 um^2
wire length        222,890 um
=================  ================

The crossbar and the top have had no whole run yet. The top's DRC was not run.
