Partition floorplan and placement
=================================

The first placement of ``vec_part`` from the synthesized netlist (17,291
cells, 2,867 registers, two clock gates) set the floorplan that later runs
keep. The four banks stand at the east edge in two columns of two, local
banks 0 and 1 in the north row and 2 and 3 in the south row, the even one in
the inner column. The north row is mirrored (MX), so the clock and enable
pins of all four banks face the rows between the two rows of banks, where
their clock buffers are placed. The outer column is flush with the east core
edge, and a 5.4 um channel (one M5 strap pitch) lies in front of each
column's pin side. Every signal pin is on M4 on the west edge, spread evenly
from the north: banks 1 and 0, lane 0's operand and result pins, then
clocks, resets, ring and scan at mid-height, then lane 1 and banks 2 and 3.

Timing is read at SS with scan flops swapped and stitched (four core chains
of 699 flops and one ring chain of 71), both clock gates, the constraints'
5% derates on cells and wires and 30 ps of setup uncertainty, on ideal
clocks and placement wire estimates.

::

  3_place: wns -119.8 tns -4956.3 hold -26.2
  -119.8  bank_wr_hi[1]   u_bank_if.g_bank[1].u_ram.u_macro/wmask_in[60]   port > top > u_bank_if
  -17.0   bank_wr_hi[3]   u_bank_if.g_bank[3].u_ram.u_macro/wmask_in[34]   port > top > u_bank_if
   13.5   opnd_valid[3]   g_lane[1].u_collector.operand[0][2][23]/D        port > top > g_lane[1].u_collector
   16.1   g_lane[1].u_lane.u_fma.s1_a_mantissa[4]   ...u_fma.s2_reverse_sum[25]/D   within the lane

Only the write half select misses. ``bank_wr_hi[j]`` drives the 64 mask pins
of bank j, 85 to 100 um from its pin, with 300 ps inside the partition. The
placer's own buffering of that fan-out is rough. After the clock tree,
timing repair buffers it properly, and it meets from then on. The next
paths are the operand enables into the collectors, at +13 ps, and then the
FMA's second stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Core sized for
     - Outline (um)
     - Placed WNS (ps)
     - Placed utilization
   * - first
     - 46%
     - 106.54 x 78.30
     - -82.8
     - 47.6%
   * - second (record "Partition utilization")
     - 49%
     - 103.68 x 75.60
     - -119.8
     - 50.4%

The floorplan check passes on both. Hold is not judged on ideal clocks.
