Power grids of the slice and the top
====================================

The slice's whole sign-off run (r06) failed only its IR drop, 1.07% on VDD and
1.21% on VSS against its 0.75% share, at the SRAMs. The top's IR drop had not
been judged against real feed points. This run reworked both grids.

Slice
-----

An SRAM is 8.36 um wide, so the core's M5 straps at 5.4 um crossed each one
once for each rail, and its 4 mW came up through one strap and about 50 vias
a rail. A macro grid now lays M5 straps at 1.08 um over each SRAM, eight a
rail with 400 vias to its M4 rails, joined to the M6 straps above. The next
power and IR run moved the peak away from the SRAMs::

    fail drop/VDD: 1.0296 % (at most 0.75), 7.21 mV at sram_clock_buffer3541 (74.304, 33.75)
    fail drop/VSS: 0.99686 % (at most 0.75), 6.98 mV at sram_clock_buffer3541 (74.304, 33.48)

The drop map showed 0.1 to 0.4% everywhere but one spot, the row ends beside
SRAM bank 1's halo, where a strong clock buffer sat 3.5 um from the nearest
M5 strap on a rail fed from one side only. The M2 rails are 18 nm wide, so
such a span dominates. The slice's M5 straps are now 2.7 um apart, while its
M6 straps, which are its pins, stay at 5.4 um. The whole run then passed::

    PASS  ir           2 of 2 items passed
    drop/VDD 0.41814 % (at most 0.75), 2.93 mV at sram_clock_buffer3485 (27.216, 33.21)
    drop/VSS 0.34486 % (at most 0.75), 2.41 mV at _30439_ (27.162, 32.94)
    SIGNOFF PASS hpcd_slice: 27 passed

Global routing of the slice now leaves 47 overflowing gcell edges before
repair, against none before, and detailed routing finished with no
violations.

Top
---

The top's analysis had fed the mesh over every M9 strap. It is now fed at
micro-bump sites on a 43.2 um grid, VDD and VSS in a checkerboard, each
bump's 16 um pad feeding the M9 straps of its rail under it. Each slice
counts with the 39.9 mW of its own whole run, 180 mW in all. The sign-off
command loads a hardened partition at one column through its centre, on each
of its M6 straps, so the current of a whole slice reaches M7 there.

==========================================  ==========  ==========
grid                                        VDD         VSS
==========================================  ==========  ==========
M7 10.8 um, mesh 21.6 um, slices unrun      1.28%       1.42%
M7 10.8 um, mesh 5.4 um                     3.79%       2.94%
M7 5.4 um, mesh 5.4 um                      2.63%       under 2.25%
bumps moved onto the mesh, three straps     2.29%       2.03%
each pad fed along its width, 2 um apart    2.16%       2.00%
==========================================  ==========  ==========

The first row counted the slices only with their Liberty power, since their
own runs were not yet in place, and the peaks were in the strip. In every
later row the peak is at the centre column of a slice (u_slice2 at 273.459,
138.702 for VDD in the fourth row), where about 5 mV of the 16 mV fall in the
slice's M6 straps between that column and the nearest M7 straps. The last
row models each pad's contact with a strap as points 2 um apart along the
16 um it covers, in place of three, and passes with 0.09% to spare on VDD::

    PASS  ir           2 of 2 items passed
    drop/VDD 2.1604 % (at most 2.25), 15.1 mV at u_slice3 (273.459, 57.342)
    drop/VSS 1.9963 % (at most 2.25), 14 mV at u_slice1 (76.869, 138.318)

With the slice's own 0.42% the two levels add to 2.58% of the 3% per rail.
The top's margin rests on the command's one-column load of each slice: a
slice's current drawn over its whole area would leave the M6 straps of the
centre column out of the path.
