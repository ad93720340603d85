First synthesized top
=====================

The first synthesis of ``lampang_vec`` with the dispatch unit gave 137,358
cells and 17,057 um2 without the partitions, about seven times the plan's
19,000 cells, and missed the clock by 4.7 ns at synthesis. The top's
floorplan keeps the spine at 48 um unless the top's own cells would fill
more than half of it, so this netlist widens it to 214 um.

::

  top 423.954 x 161.460 um (2.63:1), spine 214.43 um for 17068 um2, partitions 103.680 x 75.600 um
  3_place: wns -4708.9 tns -9136772.4 hold 9.5
  -4708.9   ls_ld_valid   u_dispatch.rd_addr_q[109]$_DFF_P_/D   port > top > u_dispatch

.. list-table::
   :header-rows: 1

   * - Top netlist
     - Cells
     - Spine (um)
     - Outline (um)
     - Placed WNS (ps)
   * - stand-in dispatch (record "Top floorplan on a stand-in dispatch")
     - 22,922
     - 48.0
     - 257.5 x 161.5
     - 0.0
   * - first dispatch
     - 137,358
     - 214.4
     - 424.0 x 161.5
     - -4708.9

The worst path runs through about 180 cells from ``ls_ld_valid`` to the
dispatch's read-address registers, so it is a matter for the RTL, not for
placement. The run stopped at placement, and nothing later was tried. At
2.63:1 the outline fails the floorplan check, as it should. The run used the flow of
commit 2317bf0 with the spine rule that 8c56447 committed.
