Top grid and bank clock buffers
===============================

The first full pass left the top's grid with 67% of drop against a limit of
2%, and the partition's clock skew at 38.5 ps against 30 ps. Both levels were
rebuilt from an empty build folder, which repeated the partition's figures
exactly, and then changed as below. The
partition's figures come from its whole sign-off run on the tree of
``1a21561`` (layout of ``ec8b2e7``), the top's from its whole run
on the tree of ``bee5cef`` (layout of ``e9c9566``). Figures that touch
``fakeregfile_128x64`` are estimates.

Top grid
--------

M5 and M7 both run north-south, so the rows of the spine reached M7 through
one stacked via each. M6 pairs every 4.32 um now carry them up. The first
attempt with pairs across the whole die routed with 1,888 V6 cut-spacing
violations, all on the supply nets at x = 2.9 um, inside the partitions: a
pair that falls on a partition's M6 pin of the same net, or in one of its
reserved bands, runs on over the partition, and its arrays to M7 overlap the
arrays that the partition grid puts on the pin, 8 nm apart. The pairs now
keep clear of the partitions' pins and bands, and of the channel with the
west ports, and route clean.

The drop was then read by the sign-off command's ir check alone, one layout
change at a time:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Worst place
   * - first full pass (no M6 in the rows)
     - 66.8%
     - 66.9%
     - spine rows
   * - M6 pairs in the rows
     - 8.15%
     - 7.26%
     - partition centres
   * - M8 and M9 straps 1.5 um every 5 um (were 1.6 um every 20 um)
     - 4.05%
     - 4.16%
     - partition centres
   * - M7 pairs every 5.4 um over the partitions, M5 over the SRAMs
     - 2.72%
     - 2.65%
     - partition centres
   * - M7 pairs every 2.7 um over the partitions, V6 arrays at 78 nm
       (whole run)
     - 1.91%
     - 2.08%
     - partition centres

The ir check places each partition's current on its M6 pins at the
partition's centre line, so the drop there is set by the M6 pin (0.38 ohm a
square) out to the nearest M7 pair and by the V6 array under it (8.2 ohm a
cut). With pairs 10.8 um apart that path alone read 2 to 3 mA over 2.4 ohm
on each pin.

Bank clock buffers
------------------

Each bank's clock pin gets its own buffer, fed two levels above the leaf of
the nearest ungated register. The buffer stood by the bank's pin, so its
input wire hung on a BUFx4 of the tree, and every register under that
buffer was late: the bank interface's read-data registers were clocked 194
to 236 ps at SS after routing, against 194 to 202 ps for the lanes. With the
buffer beside the tree buffer that feeds it, the read-data registers are
clocked 197 to 221 ps.

.. list-table::
   :header-rows: 1

   * - Partition, whole sign-off
     - Before
     - After
   * - clock skew
     - 38.5 ps
     - 23.8 ps
   * - port skew
     - 34.9 ps
     - 20.5 ps
   * - setup, hold
     - +13.2 ps, +7.5 ps
     - +10.6 ps, +8.6 ps
   * - IR drop
     - 0.50%
     - 0.66%

A variant with SLVT clock buffers lowered the insertion delay from 200 to
176 ps but kept the same spread (170 to 208 ps), and a tighter skew bound
(10 ps) built the same tree; neither was kept.

Partition mutants
-----------------

New floating-point cases (rounding at every alignment, cancellation to
every bit of the product) and a ring reset case that reads the status
snapshot back raised the partition's catch to 86.7% of the draw (26 of 30)
and 70% of the control draw (14 of 20). The partition now signs off:

.. code-block:: text

   SIGNOFF PASS vec_part: 27 passed; not applicable: frozen, antenna,
     rebuilt, levels, goals, faults, record

Top, whole run
--------------

.. code-block:: text

   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 2.0801 % (at most 2), 14.6 mV at u_part_nw (56.052, 141.912)
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  slack        36 of 36 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught

The run, with ``--record``, took 153 minutes, most of it in the clock,
constraint and exception audits at SS, and wrote its row to
``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF FAIL lampang_vec (not signed off): 25 passed; failed: ir;
     open: mutants, size, goals

The ir row had been taken out of the pending list ahead of the run, on the
strength of the 2.72% read before the last grid step, so the check fails
rather than stays open; the row is back. DRC now passes, since the stacked
M5 to M7 via that gave the two M6.W.2 markers is gone. Setup is +14.9 ps at
SS and hold +7.1 ps at FF (was +28.6 ps and +7.1 ps); the placed slack of
this layout is -187.4 ps, of which the four worst paths are ``scan_en``,
which the flow's constraints leave free, and -112.8 ps the worst in the
dispatch. Repair after the tree closes them.

Project checks on these runs
----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - flat setup, hold
     - +31.0 ps, +2.6 ps
     - +24.2 ps, +7.1 ps
   * - port registers inside a partition
     - 40.2 ps
     - 31.1 ps (limit 30)
   * - port registers between levels
     - 59.1 ps
     - 52.9 ps
   * - top part of bank-to-collector paths
     - 655 ps of 520
     - 621 ps of 520
   * - shift mode port registers
     - infinite (script fault)
     - judged in func alone
   * - scan shift, floorplan figures, four-state check
     - pass
     - pass
   * - electrical figures (drop of both levels, skew)
     - fail (67.4%, partition skew 38.5 ps)
     - pass (2.74% against 3%, skews 23.8 and 16.6 ps)

The floorplan figures give SLVT shares of 27.6% (partition) and 31.3% (top)
against 35%, and a partition utilization of 54.3%. The top's whole run
drew its mutants on the bench of ``1a21561`` (83.3%). Two tests were then
added for its survivors: a mask load that must overtake the dense operation
ahead of it, which catches a false hazard in the scoreboard, and the hold
bit read back after ten core resets at stepped delays, which catches the
ring master's inverted loaded synchronizer. A mutant run of the top on the
tree of ``764812d`` then caught 27 of 30 (90%) and 14 of 20 of the control
draw (70%):

.. code-block:: text

   FAIL  mutants      2 of 3 items passed, 451 s
           fail pending/*: nothing fails under the pending row
           lampang_vec:mutants: remove the row

The row is removed. The three survivors left (a collector entry above 2 in
the partition and in the top's copy, and the lane clock gate held open) are
not observable at the ports, as the coverage notes explain.
