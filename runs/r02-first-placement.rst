First placement of the partitions
=================================

The slice and the crossbar were taken through floorplan, scan flop swap, power
grid, global placement, scan stitching and a second placement at three
decoders (commit f012257), with the floorplan sized from the first cell count
at 52% (slice) and 50% (crossbar). Timing is at SS with scan flops, clock
gates, 5% derates and 28 ps setup uncertainty, on estimated parasitics with
ideal clocks.

===========  ==============  ====================  =========  ========
level        die (um)        utilization           WNS (ps)   TNS (ps)
===========  ==============  ====================  =========  ========
hpcd_slice   147.8 x 72.1    52.0 start, 53.8      +74.9      0
hpcd_xbar    37.7 x 144.7    50.0 start, 51.2      +57.0      0
===========  ==============  ====================  =========  ========

Both partitions are larger than the plan's outlines (130 x 62 and 34 x 136),
because the first cell counts are. Before the static ``slice_id`` input got
its bound, it was the slice's worst path (+32 ps through 5,748 endpoints). The
placed netlist of the slice was proved equal to its RTL. Hold, the clock tree
and routing were not run.
