Clock tree, routing and GDS at every level
==========================================

The slice, the crossbar and then the top were taken from placement through the
clock tree, global and detailed routing, fill and the GDS merge. Each partition
builds its own tree, with clock wires estimated on M5 and skew bounded to
25 ps. The constraints are then read again, so that the port budgets count
from the tree's mean arrival, and setup and hold are repaired at the slow and
fast corners with 10 ps of margin. The top's views of the partitions are
written from their routed layouts, each corner in a session of its own.

SRAM clocks
-----------

The SRAMs' clock pins come off the clock before the tree and go back on after
it. The first slice tree hung SRAM bank 1 on a net named as a leaf that was in
fact the second level of the tree, so its clock arrived at 160 ps at SS
against 260 to 268 ps at the registers. Hanging each SRAM on a true leaf fixed
the arrival, but the clock check of sign-off then failed::

    fail slew/func/TT: 86.937 ps (at most 60), g_decoder[0].u_lane.cor_valid$_DFF_P_/CLK;
    16 of 3748 pins over

Every pin over the limit sat on one of the three leaves that had taken the
SRAMs' clock pins and their wire. Each SRAM now gets a buffer of its own, of
the leaf's cell, fed from the leaf's branch and placed at the SRAM's clock
pins. The SRAMs are then clocked at 262, 274 and 352 ps against 300 to 350 ps
at the registers.

Port buffers
------------

The first sign-off run of the routed slice (``--only slack,electrical``)
passed timing and failed one electrical item::

    fail port_buffers: 13 ports meet logic with no buffer or pad between:
    cor_credit[0], cor_credit[1], flip_valid, fold_valid[0], fold_valid[1] and 8 more

These inputs drove AND gates directly, as synthesis and repair had left
them. Before the tree, every input whose net reaches a cell other
than a buffer or an inverter now gets a BUFx4, held by ``set_dont_touch``.
A later run still failed on ``slice_id[0]``, which repair on the global routes
had hung directly on an AO32 gate, so the inputs are checked again after that
repair.

Mirrored partitions
-------------------

The first detailed route of the top stopped at once::

    [ERROR DRT-0073] No access point for u_slice3/stat_holds[0] (hpcd_slice).
    750 pins have none (hpcd_slice/clk FN: 2, hpcd_slice/egr_data[0] FN: 2, ...

Every failing pin belonged to the mirrored slices (S2 and S3). Their south
pins are on M5 tracks at 0.012 um plus a multiple of 0.048 um, and mirroring
moves a pin at x to the far edge less x. With the far edge at 344.298 um the
pins fell 0.018 um off the top's tracks. The top's floorplan now puts the far
edge of a mirrored partition at twice the track offset past a track, which
moved S2 and S3 west by 0.018 um, and the route then finished clean. The
floorplan check holds every partition pin to the top's tracks, and it reports
379 pins of S3 off track when S3 is moved back.

Resets in shift mode
--------------------

Sign-off of the first routed top missed in shift mode only::

    fail removal/shift/SS: -0.077609 ns (at least 0), rst_n to
    u_reset_control.u_core_reset_sync.first$_DFF_PN0_/RESETN; 2 of 4 endpoints miss
    fail hold/shift/SS: -0.002994 ns (at least 0), rst_n to u_reset_control.ingress_rst_n$_DFF_P_/D

The flow had repaired in functional mode alone, where ``rst_n`` is bounded
without a hold check. Behind the tree every stage now times both modes, each
at both corners, so hold repair sees the shift paths of the reset too.

The buffers that this put on ``rst_n`` then broke its functional bound. After
the slice was rebuilt, the top missed by 86.7 ps at global route, at
``u_reset_control.partition_rst_n[1]`` and eleven other reset registers
(required 907.9 ps, arrival 994.7 ps). The bound is a maximum delay of one
period with ``-ignore_clock_latency``, but the input delay of ``rst_n`` counted
from the tree's mean arrival, about 740 ps, which left about 200 ps for the
path. In functional mode both resets now take their input delays from the
clock edge itself, and the top met setup by 36.7 ps at global route.

Results
-------

Timing below is the flow's own, at SS for setup and FF for hold, on global
routes and then on extracted parasitics. Cells leave out taps and fillers.
Every global route ended with no overflow (the edges that the router lists
over their adjusted capacity all have free tracks), and every detailed route
ended with no violation.

==========  ============  ======  =====  =====  ===  =====  =====  =======  ====
level       stage         cells   util.  WNS    TNS  hold   shift  wire     time
                                  (%)    (ps)        FF     hold   (um)     (s)
                                                     (ps)   (ps)
==========  ============  ======  =====  =====  ===  =====  =====  =======  ====
hpcd_slice  clock tree    31,244  55.8   +28.7  0    +10.1  +10.1           41
hpcd_slice  global route  31,575  56.1   +20.7  0    +10.3  +10.3  287,567  46
hpcd_slice  routed        31,958  56.4   +26.0  0    +12.1  +12.1  222,888  36
hpcd_xbar   clock tree    13,881  54.3   +36.7  0    +10.0  +10.0           44
hpcd_xbar   global route  14,083  55.0   +28.5  0    +10.1  +10.1  99,155   20
hpcd_xbar   routed        14,279  55.3   +36.0  0    +10.1  +10.1  71,596   24
hpcd_top    clock tree    15,789  77.4   +12.5  0    +10.0  +10.0           46
hpcd_top    global route  19,129  77.9   +16.0  0    +13.6  +13.6  276,310  27
hpcd_top    routed        19,284  78.0   +14.8  0    +16.1  +16.1  241,298  38
==========  ============  ======  =====  =====  ===  =====  =====  =======  ====

Global-route wire length is the router's estimate and routed wire length the
detailed router's total. Fill and the netlist, DEF and SPEF take under ten
seconds a level, and the GDS merge about 50 s for the slice and 3 minutes for
the top.

Sign-off on the routed layouts:

==========  ==============================  ==========  =========  ==============================
level       layout                          setup (ps)  hold (ps)  result
==========  ==============================  ==========  =========  ==============================
hpcd_slice  before the input buffers        +33.6       +13.5      electrical fails (13 ports)
hpcd_slice  SRAMs on register leaves        +37.9       +9.8       clocks fail (16 pins over)
hpcd_slice  inputs checked once             +32.4       +10.5      electrical fails (1 port)
hpcd_slice  final                           +32.4       +10.7      slack, electrical, clocks pass
hpcd_xbar   final                           +41.6       +9.7       slack, electrical, clocks pass
hpcd_top    functional repair only          +15.3       -77.6      slack fails in shift mode
hpcd_top    final                           +30.5       +15.6      slack, electrical, clocks pass
==========  ==============================  ==========  =========  ==============================

The final layouts were also run through the layout checks. The slice passed
placement, grid, macros, routing, DRC and LVS, with 16,035 DRC markers in the
10 rules that stock blocks break too, which are not judged. The crossbar
passed the same checks (13,801 such markers, no macro). The top passed
placement, grid, macros, routing and LVS, with the partitions traced to their
pins. ASAP7 has no antenna rules. The top is timed by the partitions' Liberty
views, not flat, so paths inside the partitions are left out of its figures.

The top's tree puts its own registers at 563 to 573 ps at SS and the
partitions' clock pins at 278 to 324 ps. With the partitions' own trees (228
and 281 ps by their views) their registers come within about 20 ps of the
top's. At global route the top grows by 3,340 cells, mostly the 3,243 buffers
that design repair puts on long nets and on nets over the partitions, and
hold repair adds about 1,600 buffers over all its stages. Flat timing with
extracted parasitics across the levels was not run, nor were the top's DRC,
equivalence of the routed netlists, power and IR drop.
