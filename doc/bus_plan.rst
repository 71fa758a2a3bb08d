=======================
Stralsund-HPCD bus plan
=======================

The long buses of Stralsund-HPCD run between the top's south strip and the
five partitions. Every bus is registered on both sides of each partition
boundary, and the wide ones are registered again at stations in the top, so
that every hop fits in one cycle. No bus passes through a partition. Buses to
the north slices S1 and S2 either fly over the south slices S0 and S3 on M7,
the only top layer over a partition, or run up the 12 um channels beside the
crossbar. Corrections, folds, flips and credits only cross the channel between
a slice's east edge and the crossbar.

The tables are written from the routed netlists and layouts of all three
levels (see Tables), and the cycle counts come from the bus bench (see Cycles
in the testbench). Cycles are numbered as in the cycle conventions of the
Stralsund-HPCD specification, and the partition ports are those of the
Stralsund-HPCD interface, sections Slice partition and Crossbar partition.


Buses
=====

A bus's registers are counted along each bit, from its first register in any
level to the register that takes it in the sink. Ingress cycles are counted
from the edge at which ``in_reg`` samples ``in_*`` to the cycle in which the
partition's input register holds the word. Egress cycles are counted from the
slice's ``egr_data`` register to the framer's sampling edge, one edge after
the out register. The other buses take one cycle from the sending register to
the receiving one. The bounds are those of the specification's Buses section.

A hop is the way from one station to the next. Its repeaters are the buffers
and inverters on that way, counted for each bit and in all, with those that
hold repair inserted counted apart. Its gates are the other cells on the way,
which are the synchronous reset and valid gating in front of a register. The
scan flops have an inverted output only, so a hop either starts with an
inverter or its gate takes the inverted value. Lengths are routed wire on each
layer without vias. A net or repeater that serves several hops (in the fan-out
of station 2, for example) is counted in each of their rows, and once in a
bus's total. Repeaters inside the slice are counted once for its four copies.

.. include:: bus_plan_tables.rst
   :start-after: .. begin buses
   :end-before: .. end buses

Stations in the top are placed in the strip, in a channel between two
partitions, or just below the crossbar. Registers inside a partition are
given in the partition's own coordinates, which are mirrored in S2 and S3.


Ingress broadcast
=================

The ingress bus carries every valid word and the scheduler's frame events to
the four slices, and the swap and flush events to the crossbar. The data
enters on ``in_data`` along the western half of the south edge and is
registered in ``in_reg`` (``u_ingress.word_data``) just above its pins,
because the input delay leaves little of the cycle. Stations 1 and 2 are
single copies in the western strip. The scheduler's events join at station 1,
and ``ing_valid`` joins at ``in_reg`` from ``in_valid``. Station 3 has a copy
for each partition. Every slice and the crossbar therefore see the same
number of registers from station 1 on, so that the frame events reach all five
partitions in the same cycle.

The S0 and S3 copies of station 3 stand in the strip below their slices. The
S1 copy stands in the channel above S0, so the hop from station 2 to it
crosses S0 on M7. The S2 copy is planned in the channel above S3, and the
tables give where its registers were placed. Those placed in the strip cross
S3 on M7 between station 3 and the slice pins instead. The timing of these hops is covered by flat timing and is
not repeated here.

Inside each partition the ``ing_`` pins enter the input registers through a
port buffer and hold buffers.

.. include:: bus_plan_tables.rst
   :start-after: .. begin ingress pins
   :end-before: .. end ingress pins

.. include:: bus_plan_tables.rst
   :start-after: .. begin ingress stations
   :end-before: .. end ingress stations

.. include:: bus_plan_tables.rst
   :start-after: .. begin ingress repeaters
   :end-before: .. end ingress repeaters

.. include:: bus_plan_tables.rst
   :start-after: .. begin ingress layers
   :end-before: .. end ingress layers


Egress returns
==============

Each slice returns its 64 positions of every unloaded word on ``egr_data``
from its south edge. The slice's ``egr_data`` register (``u_banks.egr_data``)
drives its pins through one inverter. Station 1 has a copy for each slice
(``u_egress.return_data``). Stations 2 and 3 and the out register
(``u_egress.out_data``) are single 256-bit registers in the strip under and
east of the crossbar, and the out register drives ``out_data`` in the framer's
pin order. Slice s returns on ``out_data`` bits 64s+63 to 64s.

The return of S2 crosses S3 on M7. The return of S1 does not cross S0. It runs
along the channel above S0 and down the channel between S0 and the crossbar,
mostly on M2 to M6, to its copy of station 1 in the strip near the crossbar.

.. include:: bus_plan_tables.rst
   :start-after: .. begin egress pins
   :end-before: .. end egress pins

.. include:: bus_plan_tables.rst
   :start-after: .. begin egress stations
   :end-before: .. end egress stations

.. include:: bus_plan_tables.rst
   :start-after: .. begin egress repeaters
   :end-before: .. end egress repeaters

.. include:: bus_plan_tables.rst
   :start-after: .. begin egress layers
   :end-before: .. end egress layers


Corrections and credits
=======================

Each of the eight decoders has one correction lane into the crossbar, lane
2s + d for decoder d of slice s. A lane carries ``cor_valid`` with the
component, the position and the read time of a correction, and the crossbar
returns a ``cor_credit`` pulse for it. The slice's ``cor_`` registers
(``g_decoder[d].u_lane``) drive its east-edge pins, and the crossbar's lane
input registers (``g_lane[l].u_lane.input_*``) take them. The credits run from
the crossbar's ``g_lane[l].u_lane.cor_credit`` registers to the slice's
``credit`` registers.

There is no station in the top. Every slice faces the crossbar with its east
edge (S2 and S3 after mirroring), so each hop is one crossing of the 12 um
channel. The crossbar's own stages between its lane input registers and its
``fold_`` and ``flip_`` output registers are given in the specification's
Crossbar pipeline section.

.. include:: bus_plan_tables.rst
   :start-after: .. begin corrections pins
   :end-before: .. end corrections pins

.. include:: bus_plan_tables.rst
   :start-after: .. begin corrections stations
   :end-before: .. end corrections stations

.. include:: bus_plan_tables.rst
   :start-after: .. begin corrections repeaters
   :end-before: .. end corrections repeaters

.. include:: bus_plan_tables.rst
   :start-after: .. begin corrections layers
   :end-before: .. end corrections layers


Folds and flips
===============

The crossbar returns every accepted correction to the slices as two folds and
a flip. Each slice has two fold inputs and one flip input on its east edge.
The crossbar's port registers (``g_port[s].u_port``) drive them, and the
slice's ``fold_*_in`` and ``flip_*_in`` registers take them. They cross the
same channel as the corrections.

.. include:: bus_plan_tables.rst
   :start-after: .. begin folds-and-flips pins
   :end-before: .. end folds-and-flips pins

.. include:: bus_plan_tables.rst
   :start-after: .. begin folds-and-flips stations
   :end-before: .. end folds-and-flips stations

.. include:: bus_plan_tables.rst
   :start-after: .. begin folds-and-flips repeaters
   :end-before: .. end folds-and-flips repeaters

.. include:: bus_plan_tables.rst
   :start-after: .. begin folds-and-flips layers
   :end-before: .. end folds-and-flips layers


Status
======

The slices report ``stat_nonzero``, ``stat_zero``, ``stat_passes`` and
``stat_holds``, and the crossbar ``stat_accepted`` and ``stat_busy``, from
output registers to registers of the top's scheduler, egress and counters in
the strip. The top reads the pass count of S0 alone, so the ``stat_passes``
pins of S1 to S3 have no load.

.. include:: bus_plan_tables.rst
   :start-after: .. begin status pins
   :end-before: .. end status pins

.. include:: bus_plan_tables.rst
   :start-after: .. begin status stations
   :end-before: .. end status stations

.. include:: bus_plan_tables.rst
   :start-after: .. begin status repeaters
   :end-before: .. end status repeaters

.. include:: bus_plan_tables.rst
   :start-after: .. begin status layers
   :end-before: .. end status layers


Routed length
=============

The table gives each bus's routed wire in each level, with every net counted
once.

.. include:: bus_plan_tables.rst
   :start-after: .. begin totals
   :end-before: .. end totals


M7 over the partitions
======================

M7 runs north and south, on the top's M7 tracks. The power straps on M7 are
0.544 um wide, with a strap of each rail every 5.4 um. A track is counted as
under a strap when a minimum-width wire on it would come closer to the strap
than the wide-wire spacing of the technology LEF. A track is taken by a bus
when a vertical M7 wire of one of the bus's nets lies on it over the
partition. The other signals over S0 and S3 are clock, scan and reset nets.
Free tracks are neither under a strap nor taken.

.. include:: bus_plan_tables.rst
   :start-after: .. begin tracks
   :end-before: .. end tracks

The specification's Buses section estimates 352 flyover tracks in each column,
288 for ingress and 64 for egress. Because the return of S1 runs beside the
crossbar, S0 carries the ingress flyover without an egress one. Over each
south slice several times as many tracks remain free as the flyovers take.


Feedthroughs
============

No bus passes through a partition. The four slices are one hardened block,
and a feedthrough would make S0 and S3 differ from S1 and S2 (see the
specification's Buses section). The abstracts show that there is none. Their
signal pins are exactly the ports of their netlists, on the south and east
edges of the slice and on the west, east and south edges of the crossbar, so
there is no pin pair to route through. Their obstructions cover the whole
outline on M1 to M6, so the top can cross a partition on M7 alone. In the
routed top, no net joins two pins of one partition and no wire on M1 to M6
lies inside a partition.

.. include:: bus_plan_tables.rst
   :start-after: .. begin abstracts
   :end-before: .. end abstracts


Cycles in the testbench
=======================

The bus bench (``tests/bus_bench.sv``) runs the top's RTL with the partitions'
RTL in the simulator, and ``make own-bus`` builds and runs it. It sends 240
tagged words with idle gaps and ten single-error frames, each of which issues
exactly one correction without contention. It counts the following.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - bus
     - counted
     - also checked
   * - ingress
     - from the edge at which ``in_reg`` samples a word to the cycle in which
       each slice's input register holds it
     - every slice reached after the same count, and every swap in the four
       slices and the crossbar in the same cycle
   * - egress
     - from the cycle in which a slice's ``egr_data`` register holds a word
       to the framer's sampling edge
     - the same word latency for every word
   * - corrections
     - from the cycle in which a correction is in a ``cor_`` register to the
       last of its folds into both syndromes and its bank write
     - every correction lands

It fails when a bus takes another number of cycles than the specification
plans (4, 5 and 7), when it exceeds its bound, or when one of the other checks
fails, so a station added to any bus fails it. On the ingress or egress path
such a station also moves the word latency off 270, which the top-level
testbench checks for every word.

``make own-bus`` gave these lines, among others, on the RTL of the layouts
that the tables describe::

    ingress  window events reached the four slices and the crossbar together in 14 of 14 cycles
    PASS ingress stations: 4 cycles (limit 5)
    egress   slice 0  4 stations from egr_data to the out register, 5 to 5 cycles to the framer's edge, word latency 270
    PASS egress stations: 5 cycles (limit 6)
    correction slice 0 lane 0 (0, 184) bank 0: S_x +6, S_y +6, bank +7, 7 cycles
    PASS correction path: 7 cycles (limit 8)
    PASS bus bench: ingress 4, egress 5, corrections 7 cycles

.. list-table::
   :header-rows: 1
   :widths: 16 44 12 28

   * - bus
     - bench
     - bound
     - layout
   * - ingress
     - 4 cycles to each slice, 240 words each
     - 5
     - 4 cycles
   * - egress
     - 5 cycles from each slice, word latency 270
     - 6
     - 5 cycles
   * - corrections
     - both syndromes after 6 cycles and the bank after 7, in all ten cases
     - 8
     - 1 cycle each way across the channel

The bench runs the RTL, not the routed netlists. The registers that the
tables count in the routed netlists give the same cycles for ingress and
egress. The correction cases use lanes 0, 2, 3, 4 and 6, so lanes 1, 5 and 7
are counted in the layout only.


Tables
======

``make bus-plan`` runs ``scripts/bus_plan.py`` on ``build/`` and writes
``doc/bus_plan_tables.rst``, which this document includes. The first line of
that file names the layouts by the digests of their DEFs. The script reads
each level's routed netlist and DEF, the partitions' abstracts and the
technology LEF. It follows every bit back from its sink pin, through buffers,
inverters and at most three gates, to the stations that the RTL names (for
example ``u_ingress.port_data``), and into the partitions to their first and
last registers.

The script stops with ``FAIL bus plan`` and writes no table when a pin or a
station of a bus cannot be found, when a partition pin is on no bus, when a
net or an end of a hop is missing from the DEF, when the netlist and the DEF
disagree on a cell, or when ingress or egress takes more cycles than its
bound. It also stops when the abstracts or the top show any sign of a
feedthrough in the Feedthroughs table. The tables must be written again after
every new layout of any level.
