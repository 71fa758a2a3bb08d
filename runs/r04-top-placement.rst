Top placement and timing repair at placement
============================================

With two decoders a slice the partitions shrank to 141.6 x 69.4 um (slice) and
31.1 x 149.9 um (crossbar, made as tall as the slice stack), and the top was
floorplanned round them at 350.46 x 175.23 um, exactly 2:1 with its long edge
south. Slices sit R0 in the west column and MY in the east, the crossbar
between them, with channels of 11.96 um and a 22.14 um south strip for
ingress, scheduler and egress. The partitions are read from views written from
their placed databases (ideal clocks).

The first top placement missed by 45.3 ps (TNS -88.3 ps). The worst paths were
the scan outputs of the east slices in functional mode (424 ps budget): the
slice's chains ended at the north end of their strips, 120 um from the
``scan_out`` pin, which took 172.8 ps inside the slice and 357 ps of wire along
the strip to the west edge. The chains now run out and back to their pins,
which sit at the end of the slice's south edge nearest the top's west edge.
The other misses were one gate driving the reset of about 1,400 ingress station
flops (-13 ps) and ordered pin groups packed into 25 um at the die centre.
Pins are now spread over their half of the edge, and placement ends with
design and setup repair and legalization.

A second run still missed by 17.5 ps in the counters' ripple-carry adder
(``u_counters.holds`` to ``hold_total``), which synthesis had estimated with
56 ps to spare. The repair step fixed it.

==========  =====================  ==========  ========  ========
level       stage                  WNS (ps)    TNS (ps)  cells
==========  =====================  ==========  ========  ========
hpcd_top    first placement        -45.3       -88.3
hpcd_top    second placement       -17.5
hpcd_top    placement and repair   +62.9       0         15,922
hpcd_slice  placement and repair   +44.4       0         29,470
hpcd_xbar   placement and repair   +40.9       0         13,026
==========  =====================  ==========  ========  ========

Timing is at SS with scan flops, clock gates, 5% derates and the 28 ps
uncertainty, on estimated parasitics with ideal clocks. A trial global route
(not part of the flow) found no overflow at any level; the tightest spots were
118% locally at the slice's middle SRAM pin channel and 111% in the top's
strip, with the strip's horizontal demand at 1.07 of its target. Hold, the
clock tree and routing were not run. The placed netlists of all three levels
were proved equal to their RTL.
