Partition clock tree
====================

The tree builder gives macros a tree of their own. In the first try the
bank clock pins were hung straight on the leaf net of the nearest register
after the tree was built, and they came out 150 ps after the registers,
because each clock pin loads 25 fF, as much as twenty flops. The banks now
come off the tree while it is built, and afterwards each of their eight clock
pins gets a buffer of its own, hung two levels above the leaf of the nearest
ungated register. One level up put them 50 ps late.

The first tree, on RVT buffers, had 240 ps of insertion. The 5% derates then
cost 24 ps between early and late branches, and port budgets, which count
from the mean register arrival, lost it at both ends. Scan flops were also
barred from resizing, so the read registers stayed SDFHx1 with 92 ps of
clock-to-output.

::

  before: Latency 237.3 - 241.3 ps, skew 4.0 ps      4_cts: wns -38.8 tns -16306.9 hold -8.7
  after:  Latency 186.6 - 190.3 ps, skew 3.7 ps      4_cts: wns 0.0 tns 0.0 hold -13.7

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion (ps)
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Hold buffers
   * - RVT, scan flops fixed in size
     - 237 to 241
     - -38.8
     - -16306.9
     - -8.7
     - 2,029
   * - LVT, scan flops sized by repair
     - 187 to 190
     - 0.0
     - 0.0
     - -13.7
     - 2,140

A trial of the router's tree repair with skew as the only aim after the tree
left the registers in two groups, about 185 ps and 215 ps, as before, so it
is not used. The collectors, which are ungated, come about 30 ps after the
lanes' gated registers. The hold that stays is at the bank input pins
(record "Bank input pins: setup against hold").
