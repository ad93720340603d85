Top on the single-pick dispatch
===============================

The top was synthesized from the committed dispatch with one flat pick per
cycle (commit cdbd04f): 68,992 cells and 10,493 registers, which synthesis
estimates to miss the clock by 106 ps. The top's cells need 10,546 um2, far
above the plan's 19,000-cell top, so the spine no longer fits in 48 um.

The floorplan now widens the spine only as far as the top's cells need at
half density, and keeps the die near 1.6:1 with rows of equal height north
and south of the partition columns.

::

  top 307.476 x 192.780 um (1.59:1), spine 85.42 um for 10546 um2, partitions 109.944 x 79.920 um
  3_place: wns -177.0 tns -27406.4 hold 8.3
  4_cts: wns 0.0 tns 0.0 hold 5.0
  5_1_global_route: wns -56.7 tns -2188.1 hold 6.2

The placed misses were port paths on ``scan_en`` and ``core_rst_n`` and the
micro-op queue's read, which the repair after the tree closed. At global
route the worst paths run inside the dispatch, from the request queue's
registered selects to the bank read addresses (-56.7 ps). Global routing left 5,004 gcell edges over their
adjusted capacity by 5,384 tracks in all, and detailed routing did not close
after five rounds (the router's messages stand in "Tools", section "Log excerpts"). Of its 721 violations, 494 lie in the south rows between
x = 200 and 220 um, and most of the rest in the same rows near x = 110 um.
The congestion report there shows horizontal demand 31 to 36 against 21 to
26 tracks. Under the partitions the top has M7 alone, so every net from the
load-store buffers that the placer put in those rows runs east-west along
them to the spine.

The floorplan now keeps the top's cells out of the south rows beside the
partitions, and the spine grows to make up the room. That layout has not
been run. The ECO stage stopped on the unrouted database, so no final
timing, GDS or sign-off of the top exists for this netlist.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - placed
     - -177.0
     - -27,406.4
     - 8.3
   * - clock tree
     - 0.0
     - 0.0
     - 5.0
   * - global route, repaired
     - -56.7
     - -2,188.1
     - 6.2
