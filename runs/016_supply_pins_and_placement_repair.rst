Wider partition supply pins and placement repair at the top
===========================================================

After the record "Top grid and bank clock buffers" the top's VSS drop was
2.08% against its share of 2%, and the top's placed slack was -112.8 ps in
functional mode against the aim of -50 ps. Both levels were rebuilt on the
tree of ``30bd2c1``. The partition's figures come from its whole sign-off
run on that tree, the top's from its whole run on the tree of ``01cf456``,
whose layout is that of ``30bd2c1``. Figures that touch
``fakeregfile_128x64`` are estimates.

Partition supply pins
---------------------

The ir check places each partition's current on its M6 supply pins at the
partition's centre line. From there it runs along the pin to the nearest
M7 pair of the top (2.7 um apart over the partitions) and down the V6 array
under it. The pins were 0.288 um wide. They are now 0.544 um, the widest
width that the M6 width table allows, so the pin has half the resistance
and each crossing with an M7 strap holds about twice the cuts. The pitch
stays at 4.32 um, and the partition still routes with 0 violations.

.. list-table::
   :header-rows: 1

   * - Drop
     - 0.288 um pins
     - 0.544 um pins
   * - partition (limit 1%)
     - 0.66%
     - 0.46%
   * - top, VDD (limit 2%)
     - 1.91%
     - 1.74%
   * - top, VSS (limit 2%)
     - 2.08%
     - 1.68%

The top's figures above come from a run of the ir check alone on the new
layout, and were then repeated by the whole run below.

Placement repair at the top
---------------------------

The top's worst placed paths ran from the write-slot stage of the dispatch
to its request queue, 35 cells deep, with RVT buffers of fanout 24
that placement's design repair had put in:

.. code-block:: text

   Startpoint: u_dispatch.u_write_slots.stage_q[139]$_SDFF_PP0_
   Endpoint: u_dispatch.u_req_queue.y_q[28]$_SDFF_PP0_
     24   25.4  105.1   74.8  185.5 v load_slew16608/Y (BUFx3_ASAP7_75t_R)
   ...
                            -112.8   slack (VIOLATED)

Setup repair had been left to the tree stage, which closed these paths. It
now also runs after placement, which took 23 seconds. Each stage's report
adds the slack with ``scan_en`` held low, as in functional mode, since the
flow's constraints leave ``scan_en`` free (the four worst placed paths of
the record "Top grid and bank clock buffers", -187.4 ps, came from it).

.. list-table::
   :header-rows: 1

   * - Top, SS, flow's estimate
     - Before
     - After
   * - placed, functional mode
     - -112.8 ps
     - +43.1 ps
   * - placed, ``scan_en`` free
     - -187.4 ps
     - +43.1 ps
   * - routed, functional mode
     - not reported
     - +21.7 ps

The partition, whose placed slack was -12.4 ps, was left as it was; it now
reads -14.2 ps placed, from a bank's write mask pin.

Partition, whole run
--------------------

.. code-block:: text

   PASS  ir           2 of 2 items passed, 992 s
   PASS  mutants      2 of 2 items passed, 1060 s
   SIGNOFF PASS vec_part: 27 passed; not applicable: frozen, antenna,
     rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Partition
     - Record "Top grid and bank clock buffers"
     - Now
   * - setup (SS), hold (FF)
     - +10.6 ps, +8.6 ps
     - +9.6 ps, +8.7 ps
   * - clock skew, port skew
     - 23.8 ps, 20.5 ps
     - 24.6 ps, 19.6 ps
   * - IR drop
     - 0.66%
     - 0.46%
   * - mutants
     - 86.7%, 70%
     - 86.7%, 70%

Top, whole run
--------------

The run, with ``--record``, took 8,839 seconds and wrote its row to
``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF OPEN lampang_vec (not signed off): 27 passed; open: size, goals

The ir check passes at 1.74% (VDD) and 1.68% (VSS) against 2%, as the run
of the check alone had read, so the drop of both levels is 2.20% against 3%.
DRC, LVS, routing, slack, mutants (90% and 70%) and the level checks pass.
The two open items are the cell count (66,482 against 57,000) and the
throughput goals (5,153 and 3,496 against 6,000 and 4,000), both on their
pending rows.

.. list-table::
   :header-rows: 1

   * - Top
     - Record "Top grid and bank clock buffers"
     - Now
   * - setup (SS), hold (FF)
     - +14.9 ps, +7.1 ps
     - +28.5 ps, +7.1 ps
   * - clock skew, latency
     - 16.6 ps
     - 13.8 ps, 370 ps
   * - IR drop, VDD and VSS
     - 1.91%, 2.08%
     - 1.74%, 1.68%
   * - power (SS workload)
     - 203.9 mW
     - 204.0 mW

Project checks on these runs
----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Record "Top grid and bank clock buffers"
     - Now
   * - flat setup, hold
     - +24.2 ps, +7.1 ps
     - +27.8 ps, +7.1 ps
   * - port registers inside a partition (limit 30)
     - 31.1 ps
     - 27.2 ps
   * - port registers between levels (limit 60)
     - 52.9 ps
     - 40.8 ps
   * - top part of bank-to-collector paths
     - 621 ps of 520
     - 648 ps of 520
   * - electrical figures (drop of both levels, skews)
     - 2.74%, 23.8 and 16.6 ps
     - 2.20%, 24.6 and 13.8 ps
   * - floorplan figures, routed floorplan check
     - pass
     - pass

``flat_timing`` fails only on the budget: the bank-to-collector paths
between partitions leave 79 ps of flat slack, but the top's share of them is
648 ps where the budgets leave it 520. The top's flow times these paths
against the partition's extracted views, whose arcs use far less than the
partition's budgets, so its repair sees no miss and leaves the read crossbar
as it is. Timing the top's flow against the budgets is the next step. The
scan shift check and the cross-check of the routed netlists were started on
these runs but were stopped before they finished, so they were not run
on these layouts. They last passed on the runs of the record "Top grid and
bank clock buffers".
