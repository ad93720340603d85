Lampang-VEC physical plan
=========================

The cluster is laid out in two levels. The partition ``vec_part`` is
hardened once and placed four times, in two columns on either side of a
central spine that holds the top's own logic and the two index SRAMs. This
document derives the main sizes and margins. The figures of each run are in
``runs/``.

Partition
---------

The partition is drawn in R0 with the spine to its west. All signal pins
are on the west edge, on M4, in one pin plan that serves both orientations, because a flip about the
vertical axis keeps every pin's y. The copies in the
west column (``u_part_nw``, ``u_part_sw``, MY) face the spine with the same
plan.

The four banks stand at the east edge in two columns of two, flush with the
core edge, so that no macro lies between the pins and the logic they serve.
Local banks 0 and 1 form the north row and 2 and 3 the south row, the even
bank in the inner column. The north row is mirrored top to bottom, so the
clock and enable pins of all four banks face the rows between them. Each
column's pin side faces the logic across a channel of 5.4 um (one M5 strap
pitch). The pins are ordered from north to south to follow the data: banks
1 and 0, lane 0's operand and result pins, the clocks, resets, ring and
scan at mid-height, then lane 1 and banks 2 and 3.

The core is sized from the synthesized netlist so that cells, taps and
macros fill 54% of it once routed. The core is drawn for 51% of the
netlist's cells and macros, because taps, port buffers, the clock tree and
repair add about 3 points.

The partition routes on M1 to M6. Three horizontal M6 bands are kept free of
its signal wires, each a ninth of the height and centred at a sixth, a half
and five sixths of it, so that a third of its M6 tracks stay free for the
top's buses.

Crossing tracks
~~~~~~~~~~~~~~~

The outer bank column's nets (about 330) cross the inner column on M6, which
has about 780 free tracks over the inner column after the bands and the
straps. About 500 nets cross the cut in front of the banks, against about
4,600 horizontal tracks on M2, M4 and M6. The floorplan check counts both on
every run.

Top
---

The outline follows from the partition's abstract. Two partitions stand in
each column with an 8 um channel between them, and the spine between the
columns is 48 um wide unless the top's own cells would fill more than half
of it. The aspect ratio is held near 1.6:1.

The spine holds, from north to south, the micro-op and mask inputs, the
index SRAMs (facing each other across a 5.4 um channel), the compressor and
issue logic, then the arbiter, request queues and crossbars around the
middle, and the load-store buffers at the south. Soft placement blockages
keep the spine's logic out of the channels between partitions, which carry
wires and repair buffers only.

Ports are on the north edge (micro-op, mask, scalar, completion, core clock
and reset), the south edge (load-store) and the west edge (ring, scan, ring
clock and reset). The top routes on M1 to M7, over the partitions too, and
uses the partitions' free M6 bands for east-west buses.

Power
-----

Partitions have M1 and M2 rails and M5 and M6 straps, with their supply pins
on the M6 straps between the reserved bands. The top has its own rails and M5
straps every 5.4 um in its rows. M5 and M7 both run north-south, so M6 pairs
every 4.32 um carry the rows' current up to M7. They stay clear of the
partitions' pins, of their reserved bands and of the channel between the
columns, where the west ports are. M7 pairs land on the partitions' pins,
every 10.8 um over the spine and every 2.7 um over the partitions, whose
current otherwise runs too far along their M6 pins, and the M6 to M7 vias
are arrays at a 78 nm cut pitch, the least that keeps the deck's 45 nm
between cuts. Over the index SRAMs the
M5 pairs are four times as dense. M8 and M9 carry no signals and are nearly
all supply: straps of 1.5 um every 5 um for each net, within the deck's
2 um width limit. For drop analysis
the chip's grid above M9 is modelled as feed points on the M9 straps every
40 um for each net. Each SRAM counts 2.0 mW. The 3% drop limit per rail is
shared out as 1.0% inside a partition and 2.0% from the feed points to the
partition pins and the spine's cells, since the two add.

Clocks
------

``core_clk`` enters on the north edge above the spine. The top's tree drives
the four partition clock pins, its own registers and the two index SRAMs.
Each partition has its own tree on LVT buffers, and the top's tree is
balanced to the insertion delay in the partition's timing view. The bank
macros come off the tree while it is built, and each of their clock pins then
gets a buffer of its own, fed two levels above the leaf of the nearest
ungated register and placed beside the tree buffer that drives that level.
Placed by the macro's pin instead, the buffer hung its long input wire on the
tree and made the bank interface's registers late by 40 ps.

Skew targets are 30 ps within a level and 60 ps between the port registers
of two partitions, or of a partition and the spine. ``ring_clk`` enters on
the west edge and clocks the ring nodes alone.

Timing budgets
--------------

A register-to-register path from one partition to another has 1,000 ps less
200 ps inside the launching partition, 250 ps inside the capturing one and
30 ps of uncertainty, which leaves 520 ps at the top. Of that, 60 ps go to
skew between the two partitions' port registers and about 30 ps to the 5%
derate on the clock branches, which leaves about 430 ps for some 200 um of
wire and the read crossbar. The partition's constraints take the 30 ps of
uncertainty on the top's side, so each input delay is the period less the
budget inside and 30 ps, and each output delay likewise. The bank and
operand inputs also get a minimum input delay of 40 ps, which the top's
launching register and wire supply at the fast corner. The macro's 50 ps of
hold is then padded inside the partition's 300 ps without taking the setup
window.

The top is laid out against these budgets, not against the partition's
extracted timing view, whose arcs use less than the budget on most ports and
would let the top take the rest. At the slow corner each budgeted output of
a partition takes the latest clock arrival at the registers that launch it
plus its budget as its arc, and each budgeted input its budget less the
earliest clock arrival at the registers or macros that capture it as its
setup check. The partition's abstract writes these values with its views;
hold and the other corners keep the extracted view, and sign-off times the
partitions on the extracted views alone.

Placement is judged before the clock tree. The worst placed setup slack at
SS in functional mode, with scan flops, clock gates, derates and
uncertainty in, must be within about 5% of the period (better than
-50 ps) at each level, the top with its partitions at their budgets. A path that misses by more is fixed in the RTL or the
floorplan.
