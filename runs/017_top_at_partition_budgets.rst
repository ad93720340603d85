Top laid out against the partition's port budgets
=================================================

After the record "Wider partition supply pins and placement repair at the
top" the top's whole run was open only on its cell count and its throughput
goals, and the project's flat timing failed on one item: paths from one
partition's read registers to another partition's collectors left 79 ps of
flat slack, but the top's part of them was 648 ps where the interface
specification (section "Partition port budgets") leaves it
1,000 - 200 - 250 - 30 = 520 ps. The figures below come from the layouts of ``552c4f5`` (the
partition's is unchanged from ``30bd2c1``) and the top's whole sign-off run
on the tree of ``71b11ac``. Figures that touch ``fakeregfile_128x64`` are
estimates.

Cause
-----

The top's flow timed each partition on its extracted timing view. The
view's arcs use less than the budgets on most ports: the read-data outputs
leave the partition 100 to 150 ps after their registers' clock, against a
budget of 200 ps, and many operand inputs reach their collector in 150 ps,
against 250. The top's repairs therefore saw positive slack on the read
crossbar and left it as synthesis built it, with RVT cells of the
smallest drive and long buffer chains across the spine (one such path at
placement: an inverter, two BUFx2, OA332x1, AND4x1, OR5x1 and two more
buffers, 571 ps from pin to pin at SS).

Timing the top against the budgets
----------------------------------

The partition's abstract now writes, beside its timing views, each
budgeted port's figure at the slow corner (``flow/vec_part/7_abstract.tcl``
from the table in ``flow/vec_part/budgets.tcl``). The top's flow assigns
them to every partition instance before each repair
(``time_blocks_to_budgets`` in ``flow/common/setup.tcl``): an output's arc
becomes the latest late clock arrival at the registers that launch it plus
its budget, and an input's setup check its budget less the earliest early
clock arrival at the registers or macros that capture it. Hold and the
other corners keep the extracted views, and sign-off times the partitions
on the extracted views alone. The flow's last stage reports both figures.

The first form used the mean clock arrival over all the partition's
registers (207.3 ps late, 178.5 ps early). Flat timing on the flow's own
extraction then still put the top's part at up to 540.8 ps, with 208 of
2,724 judged paths over 520: the read-data registers are clocked about
18 ps after the mean and some collectors before it, and the budget counts
from the port's own registers. With each port's own registers the read-data
arcs are 424 to 428 ps and the top's part fell to 513.8 ps at most.

.. list-table::
   :header-rows: 1

   * - Top, flow's figures at SS
     - Record "Wider partition supply pins and placement repair at the top"
     - Budgets from the mean arrival
     - Budgets from each port's registers
   * - placed setup, functional mode
     - +43.1 ps
     - +55.1 ps (at budgets)
     - +48.0 ps (at budgets)
   * - routed setup, functional mode
     - +21.7 ps
     - +20.2 ps
     - +18.8 ps
   * - top's part of cross-partition paths, flat, flow's extraction
     - not run
     - 540.8 ps of 520
     - 513.8 ps of 520
   * - SLVT share of the top's cells
     - 29.6%
     - not read
     - 32.6% (limit 35%)

The repairs now size the read crossbar up; the top's SLVT share rose by
three points.

The flat timing check
---------------------

``scripts/flat_timing.py`` split into partition and top parts only the 20
worst paths through any partition pin. At the new layout these are all
reset paths, so the top's part of the read paths was not judged at all, and
the check passed on the first form above, which the wider search failed.
The budgets are now judged on the worst path to every endpoint behind a
budgeted port: 11,040 endpoints in functional mode at SS. A path other than
the worst to an endpoint is still not judged. The check also reports the
smallest margin between the top's part and its share, and fails on a new
case at a 480 ps period, where the budgets leave the top nothing (the top
takes 69.7 ps of 0).

Top, whole run
--------------

The run, with ``--record``, took 4,709 seconds and wrote its row to
``runs/signoff.csv``:

.. code-block:: text

   OPEN  size         1 of 2 items passed, 46 s
           fail cells: 66482 cells (at most 57000), buffers and ties aside
   PASS  ir           2 of 2 items passed, 1461 s
           drop/VDD: 1.7317 % (at most 2); drop/VSS: 1.6829 % (at most 2)
   PASS  mutants      2 of 2 items passed, 1030 s
   SIGNOFF OPEN lampang_vec (not signed off): 27 passed; open: size, goals

.. list-table::
   :header-rows: 1

   * - Top
     - Record "Wider partition supply pins and placement repair at the top"
     - Now
   * - setup (SS), hold (FF)
     - +28.5 ps, +7.1 ps
     - +29.3 ps, +7.1 ps
   * - clock skew, latency
     - 13.8 ps, 370 ps
     - 18.5 ps, 363 ps
   * - IR drop, VDD and VSS
     - 1.74%, 1.68%
     - 1.73%, 1.68%
   * - cell area, power (SS workload)
     - 13,192 um2, 204.0 mW
     - 13,221 um2, 203.8 mW

Project checks on these runs
----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Record "Wider partition supply pins and placement repair at the top"
     - Now
   * - flat setup (SS), hold (FF)
     - +27.8 ps, +7.1 ps
     - +27.8 ps, +7.1 ps
   * - port registers inside a partition (limit 30)
     - 27.2 ps
     - 27.2 ps
   * - port registers between levels (limit 60)
     - 40.8 ps
     - 49.4 ps
   * - top's part of paths between budgeted ports
     - 648 ps of 520 (20 worst paths)
     - 511.8 ps at most, 8.2 ps inside its share (11,040 endpoints)
   * - electrical figures (drop of both levels, skews)
     - 2.20%, 24.6 and 13.8 ps
     - 2.20%, 24.6 and 18.5 ps
   * - floorplan figures (SLVT share of the top)
     - pass (29.6%)
     - pass (32.6%)
   * - scan shift, routed floorplan check, four-state check
     - not run on those layouts
     - pass

Flat timing now passes, so its pending row is removed; the open items are
the top's cell count and its throughput goals. The partition was not run
again: its layout is byte for byte that of the record "Wider partition
supply pins and placement repair at the top" (its GDS, made from a hash of
its DEF, was not redone), and a run of it on this machine's rebuilt folder
repeated the figures of the record "Wider partition supply pins and
placement repair at the top" (setup +9.6 ps, hold +8.7 ps).
