Where the top's IR drop lies
============================

The top's static drop was 2.16% of its 2.25% share in r07, and the margin
rested on how the sign-off command loads a hardened slice. The top was
rebuilt (pin-order file, ECO stage, the slice with its SRAM clock buffer)
and its power and IR checks were run on their own, with each slice at the
39.9 mW of its own power run. The slice's whole run was not current then,
so the slice's power was given to the command as ``macro_mw.hpcd_slice =
39.9`` in a scratch copy of the top's configuration::

    signoff run -j 4 top_ir.toml --only power,ir --out top-ir
    PASS  power        4 of 4 items passed, 300 s
    PASS  ir           2 of 2 items passed, 619 s
      drop/VDD: 2.1589 % (at most 2.25), 15.1 mV at u_slice3 (273.459, 57.342)
      drop/VSS: 1.9956 % (at most 2.25), 14 mV at u_slice1 (76.869, 138.318)

``scripts/ir_map.py`` drew the map from its voltage and current files (the
committed pictures ``doc/ir_hpcd_top_VDD.png`` and ``_VSS.png`` are drawn by
``make ir-map`` from the top's whole run of r10). Each slice appears in
those files as one pin near its centre, where the command draws the
slice's whole current, and the crossbar likewise.

================  ===========  ===========
largest drop      VDD          VSS
================  ===========  ===========
slice load point  15.11 mV     13.97 mV
crossbar          0.99 mV      0.73 mV
top's own cells   8.25 mV      7.37 mV
================  ===========  ===========

The top's own cells see at most 8.25 mV (1.18%), at the clock tree's root
buffers in the strip below S0 (``clkbuf_5_0_0_clk`` at 64, 21 um), which
lies between two bump rows. The cells in the channels beside a slice's
centre see 5.3 mV (beside S3) to 6.9 mV (beside S1). The worst drop, at a
slice's load point, is 8 to 10 mV more than the mesh around it gives.

What each layer carries (VDD, segments of the command's grid, largest
current and the sum of current times length):

=======  ===========  ============
layer    largest mA   sum mA x um
=======  ===========  ============
M9       3.20         2,090
M8       4.51         5,134
M7       3.69         865
M6       5.07         1,313
M5       0.15         38
M2       0.02         32
M1       0.02         21
V6       4.57         (vias)
V7       1.76         (vias)
V8       1.55         (vias)
=======  ===========  ============

The M8 and M9 mesh spreads the bumps' current, and M7 and M6 take each
slice's 57 mA into its one load column, where M6 (the slice's own straps in
its abstract) carries the largest current of any layer. The cause of the
worst figure is therefore the load model, not the top's grid. A slice
draws its current over its whole area, through the M6-to-M7 vias of all
its straps, so its pins see about the drop of the mesh around it (5 to 7
mV, 0.8 to 1.0%), and its own grid adds its own run's 0.42%. The top's
grid was left as it is, since the map shows no region of the top's own
cells near its share. The IR sum of the levels uses the command's
figures, which include this concentration.
