First full pass of both levels
==============================

Both levels were taken from RTL to GDS on one machine from an empty build
folder, with the flow of commit ``df5269a`` (the layout scripts are unchanged
at ``ffedee7``), and each level was run through the whole sign-off, the partition first.
The top's feed points were extended to the whole die (``ffedee7``) before its
run. Figures that touch ``fakeregfile_128x64`` are estimates.

Verdicts
--------

.. code-block:: text

   SIGNOFF OPEN vec_part (not signed off): 27 passed; open: mutants
   SIGNOFF FAIL lampang_vec (not signed off): 21 passed; failed: routing, ir,
     drc, slack, record; open: mutants, size, levels, goals

The top's routing and slack checks failed only because their pending rows
were stale: both pass, and the rows are removed.

.. list-table::
   :header-rows: 1

   * - Class
     - Level
     - Figure
     - Cause and next fix
   * - ir
     - top
     - 66.8% (VDD), 66.9% (VSS), worst at (300.9, 188.2) um
     - M5 and M7 are both vertical, so the spine's rows have one stacked via
       to M7; add M6 straps in the rows
   * - drc
     - top
     - 2 markers of M6.W.2 at (132.6, 98.3) um
     - that single stacked via; goes with the M6 straps
   * - record
     - top
     - no row in ``runs/signoff.csv``
     - repeat the whole run with ``--record`` once the grid is fixed
   * - mutants
     - both
     - partition 73.3% and 65%, top 83.3% (control met)
     - better tests; the partition rose to 76.7% on the bench of ``1a5250f``
   * - size
     - top
     - 66,482 cells against 57,000
     - the dispatch (about 53,000); reported, not cut
   * - goals
     - top
     - 5,153 and 3,496 against 6,000 and 4,000
     - the arbiter, see the dispatch organisations record

Timing
------

.. list-table::
   :header-rows: 1

   * - Stage (top)
     - Setup WNS
     - Hold
   * - placed
     - -71.3 ps
     - +8.4 ps
   * - clock tree
     - 0.0 ps
     - +5.0 ps
   * - global route before repair
     - -22.5 ps
     - -2.6 ps
   * - final (flow)
     - 0.0 ps
     - +7.2 ps
   * - sign-off, worst of SS and FF, func and shift
     - +28.6 ps
     - +7.1 ps

The placed misses were in the dispatch: index SRAM read data into the
request queue (-71.3 ps), the queue count into the same registers
(-61.7 ps), and the combinational path from ``core_rst_n`` to
``ls_st_valid`` (-68.4 ps), which the specification requires to be gated by
the reset itself. Repair after the tree closed all three.

Flat timing across both levels met setup (+31.0 ps at SS) and hold (+2.6 ps
at FF, func). Its misses are of budgets: the top takes 655 ps of its 520 ps
on bank read data from ``u_part_se`` to collectors in ``u_part_nw``, which
the partitions make up inside their own budgets, and the port registers of
each partition spread 40.2 ps against 30 ps. In shift mode the script found
no port registers in the partitions and reported an infinite spread, which
is a fault of the script, not a figure.

Other figures
-------------

Scan shift passed at both levels: four core chains of 935 and 936 flops and
a ring chain of 71 in each partition, and 25 chains at the top. Router
violations are zero at both levels. Channels are 8.0 um, SLVT shares 24.4%
(partition) and 28.0% (top), partition utilization 54.2%, partition clock
skew 38.5 ps against 30 ps.

A first try of the grid fix, M6 straps of 0.288 um every 8.64 um with
``{0.34 0.08}`` cut pitch to M7, routed with 984 V6 cut-spacing violations,
all on the supply nets, and was not kept. The cut arrays of the new straps
need the same check as the partitions' M6 pins, which routed clean.
