Survivors of the top's sign-off mutant draw
===========================================

The build folder was empty at the start of these runs. ``make layout-part``
and ``make layout-top`` rebuilt both levels from the committed files, and
every stage repeated the figures of the table of runs (partition routed
setup +14.7 ps and hold +7.9 ps, top +5.0 ps and +7.0 ps at the flow's
final stage). The whole sign-off runs of both levels on the tree of
``739ac8c`` then gave the figures of the README again, with the verdicts
``SIGNOFF PASS vec_part: 27 passed`` and ``SIGNOFF OPEN lampang_vec (not
signed off): 27 passed; open: size, goals``.

The top's sign-off draw left one survivor of the whole draw and four of the
control draw. Four change nothing at the ports, for the reasons in the
coverage record (a lane clock gate held open, a ring node's loaded
synchronizer held low, a status snapshot loaded at another instant inside
its handshake, and the ring master's held-data flag cleared by headers
that never arrive while a frame is held). The fifth could be shown:

.. code-block:: text

   survivor 91 (control): rtl/vec_collector.sv:32: the value after 'if (opnd_valid[port] &&
     opnd_entry[COLLECTOR_DEPTH*port+entry]) begin' stuck at 1, in the logic of
     u_part_ne.g_lane[0].u_collector.operand

In the mutated netlist this is the write enable of operand a of collector
entry 2 from port 0, in cluster lane 2. Port 0's data then overwrites that
operand in every cycle. A probe of the twelve runs, kept outside the repository, found
none that put an element in entry 2 of that lane with its operand a landed
before its last operand. Elements whose operands share a bank, as in the
``hazards`` run's three-source streams, use entries 0 and 1 only, because an entry is
free again in the cycle after its completing grant and only the lane's two
oldest elements are partly collected. Entry 2 is reached when an
address-unit read takes the lowest free entry while the lane's oldest
element starts in the next one, after a younger element has started ahead
of it.

The ``gather_scatter`` run now builds that case for lane 2 (commit
``2e9de6f``). Two listed gathers are followed by a dense ``fmadd``. Lanes 3
to 7 gather from the bank that holds operands a and b of lane 2's first
``fmadd`` element, and lanes 0 and 1 from the bank of lane 2's last index
read, so that the next element starts first. The element's operand a lands
in entry 2 on port 1 and its operand b arrives on port 0 fourteen cycles
later. With the mutant on the run fails:

.. code-block:: text

   store beat 0 ... element 2: expected 4084d777, seen 40a06209
   BENCH FAIL

The run grows by 313 cycles. The other runs and the workload figures are
unchanged (3,805 cycles, 5,153 and 3,496 listed elements per 1,000 cycles,
gather completion at 21 cycles).

The second draw (``--seed 2``) still left two control survivors that the
record "Second mutant draw of the top" had not explained, and both could be
shown at the ports:

.. code-block:: text

   survivor 104 (control): rtl/vec_issue.sv:272: u_issue.completed_count[21] inverted (Yosys's $dff, pin Q, bit 21 of 32)
   survivor 106 (control): rtl/vec_store_beats.sv:104: u_part_ne.g_lane[0].u_collector.rst_n stuck at 1 as the
     condition of 'if (!rst_n) begin', in the logic of u_dispatch.u_store_beats.flight_valid_q

With bit 21 of the completion count read inverted, the stored count toggles
that bit in every idle cycle, so the ring master's snapshot is wrong on
every other core cycle. The bench had taken only a few snapshots of node 0,
and all fell on the right parity. The ``ring`` run now reads node 0's
``STAT0`` and ``STAT2`` 24 times, 100 core cycles apart, and the ring clock's
drift (0.75% slow of four core periods) spreads the snapshots over both
parities. With the mutant on, 12 of the 24 ``STAT2`` reads return 0x20 in
place of 0x00. The store-beat unit's in-flight read flags, without their
reset, let reads in flight across a one- or two-cycle core reset arrive
after it. The ``core_reset`` run now gives such resets while a store reads
its beats, with and without back-pressure at delays of 4 to 22 cycles, and
each is followed by a store whose 16 beats must be its own. With the mutant
on, stale beats come out ahead of the new store's (commit ``9ada4bd``). The
``ring`` run grows from 13,964 to 16,350 cycles and ``core_reset`` from
7,028 to 8,605. Every other mutant of the draw gives the same result in
those two runs as before.

.. list-table::
   :header-rows: 1

   * - Draw, all and control
     - Tree of ``739ac8c``
     - Tree of ``26880ea``
     - Tree of ``9ada4bd``
   * - top, sign-off draw
     - 96.7% and 80%
     - 96.7% and 85%
     - 96.7% and 85%
   * - top, ``--seed 2``
     - 86.7% and 90%
     - 86.7% and 90%
     - 86.7% and 100%
   * - top, ``--seed 3``
     - 90% and 100%
     - 90% and 100%
     - 90% and 100%
   * - partition, sign-off draw
     - 90% and 80%
     - 90% and 80%
     - 90% and 80%
   * - partition, ``--seed 2``
     - 96.7% and 75%
     - 96.7% and 75%
     - 96.7% and 75%
   * - partition, ``--seed 3``
     - 90% and 95%
     - 90% and 95%
     - 90% and 95%

The sign-off draws come from the whole runs on each tree, and the draws with
a seed from mutant-only runs of the sign-off command, each with its own
``--out``. The partition's remaining survivors in every draw are of the
kinds that the coverage record explains. The project's scripts (flat
timing, scan shift, floorplan and electrical figures) passed on the runs of ``26880ea`` and of ``9ada4bd`` with the figures of
the runs before. ``make ci`` passed on the tree of ``9ada4bd``.
