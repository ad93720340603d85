Ring handshake across resets
============================

Defect
------

At power-up, or when a ring reset met a configuration request that waited
for a core reset to end, a ring node's core side could serve the request
that its synchronizer still showed after the ring side had cleared it. The
request synchronizer has no reset and the acknowledge held through the core
reset, so the first core edge after the core reset loaded the held value,
unwritten at power-up or stale after a ring reset, into the core copy. With
``hold`` loaded as 1, ``sq_uop_ready`` stayed low for the whole ring reset
and the handshake after it, about 300 idle cycles. A four-state simulation
of the synthesized netlist showed the same handshake registers unknown from
an unknown start, and the unknowns then went round request, acknowledge and
their synchronizers for good.

Mend
----

``2edfdb3`` changes ``vec_ring_node`` at both levels:

- The ring reset reaches the core side through a two-flop synchronizer.
  While it is low the core side serves nothing and clears its acknowledge,
  as the ring side clears its request. A core reset alone still holds the
  acknowledge, so that a request served just before it is not served
  twice.
- The core side serves only from the third core edge after both resets
  have ended in its own domain. The request synchronizer shows a change of
  the request by the third core edge after it, so by then it shows the
  request as the ring reset left it.
- The ring side starts a handshake only from the third ring edge after its
  reset, once the acknowledge and loaded synchronizers hold levels sampled
  after it, and the held values never load during a ring reset.

The one power-up limit, now in the specification's "Resets" and the
integration notes, is that ``ring_rst_n`` is asserted no later than
``core_rst_n`` is released and held for one ``ring_clk`` cycle, because the
ring side takes its reset values only at a ring edge. A ring clock that
starts after the core reset has ended is covered, since the core side reads
the ring reset's level through its own synchronizer.

The new crossing of ``ring_rst_n`` into ``core_clk`` has a bound of one core
period inside each level after the port's input delay
(``set_max_delay -ignore_clock_latency`` with the existing hold false path).
Without it the partition's first layout read the crossing 1,107 ps late
against the ring-to-core bound, which counts the port's 2 ns input delay.
Both sign-off configurations list it as a reset crossing into the
synchronizer, the top also into each partition's pin, and the handshake's
reasons describe the mended handshake.

Tests
-----

The ``ring_reset`` run now ends with both resets in twenty set orders
(``e3ebaa1``): the ring reset first sampled 0 to 2 core cycles before the
last core edge of a long core reset, ``ring_clk`` stopped so that the core
reset ends before any ring edge samples the ring reset, core resets of one
and three edges, one-edge ring resets, ring resets that end first, and one
edge of each. Hold is written to 1 with the core running first, so that the
reload request that the core reset raises carries 1, and ``sq_uop_ready``
must be high on every idle cycle from the first edge after the core reset to
150 cycles after the ring reset. Normal traffic follows each order. On the
node of ``034f10f`` five phases fail:

.. code-block:: text

   ERROR power_up phase 2 cycle 1105: ... sq_uop_ready low on 323 of 468 idle cycles after the core reset
   ERROR power_up phase 17 cycle 4183: ring_clk stopped, ring reset 0 cycles before the core reset ends, 80 ring cycles: ... (345 of 490)

(the phases then formed a run of their own, later folded into
``ring_reset`` to keep the bench at twelve runs). With the ring clock
running, the old node failed only when the ring edge fell in the core
reset's last cycle, not at offsets of 1 or 2 cycles; core resets of one or
three edges cannot leave a stale request, since a running core serves one
within about three cycles, so those phases check the order only. Every run
passes on the mended node.

The four-state check (``make xcheck``, ``f52ca5e``) now simulates both
synthesized netlists from an unknown start through eighteen reset orders
each, followed by listed traffic, and checks every control output at every
edge after its domain's reset. On the netlists of ``034f10f`` all 36 runs
fail (``sq_uop_ready`` unknown from 2.5 ns after a one-edge core reset and
from 4.5 ns when the core reset ends first); on the mended tree all 36
pass. The simulation has zero delay, so it does not model metastability,
and the check covers six core-release offsets and one ring period.

Layout and whole runs
---------------------

The build folder was empty at the start, so the flow built both levels from
synthesis to GDS on the mended tree, with the constraint above, at its
pinned eight threads. No earlier ECO patch or metal change exists outside
the flow's own stages, so nothing was set aside. The partition's die is
0.27 um narrower, since its floorplan follows the synthesized cell area.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``5c230fb``)
     - After (``8ca693d``)
   * - partition setup, hold (sign-off)
     - +14.6 ps, +8.0 ps
     - +14.4 ps, +9.1 ps
   * - top setup, hold (sign-off)
     - +8.7 ps, +7.1 ps
     - +4.2 ps, +6.9 ps
   * - top setup, flow's routed report after its ECO stage
     - +1.6 ps
     - -3.8 ps
   * - top cells (buffers and ties aside)
     - 64,939
     - 63,756
   * - partition cells (synthesized)
     - 16,880
     - 17,029
   * - drop, partition and top (worse rail)
     - 0.52%, 1.62%
     - 0.57%, 1.52%
   * - top power
     - 194.01 mW
     - 193.54 mW
   * - mutants, partition and top (draw, control)
     - 90% and 80%, 96.7% and 85%
     - 90% and 80%, 96.7% and 75%
   * - coverage, top lines and branches
     - 1,454 and 532 of as many
     - 1,463 and 535 of as many

The flow's routed report of the top reads -3.8 ps on the gather unit's
``used_q`` into the request queue's ``y_q``, which its ECO stage, on the
flow's own extraction, did not mend; sign-off's slack check reads the same
layout at +4.2 ps, as it read the earlier one 7 ps above the flow.

.. code-block:: text

   SIGNOFF PASS vec_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN lampang_vec (not signed off): 27 passed; open: size, goals; not applicable: frozen, antenna, rebuilt, faults, record

The project's scripts on these runs pass: flat setup +4.2 ps and hold
+6.9 ps, 28.0 ps of port skew between levels, the top 13.2 ps inside its
share, every scan chain shifts, channels 8.0 um, drop of both levels 2.09%.

A trial outside the tree ran the top's ECO stage again with the router's
area weight for timing raised from its default to 10: the repair took
every step back as before, and the path stayed at -3.5 ps before the
router, so the stage was left as it is.

Mutants and a late data byte
----------------------------

The top's sign-off draw on ``8ca693d`` gave 96.7% and 75%. One control
survivor, the ring master releasing a held ``STAT0`` read before its data
byte had arrived, is now caught by ``ring`` reads whose data byte follows
the header by 12 to 40 ring cycles (``9b14821``), and the specification
states that a node sends a frame's data byte only after it has arrived
(``4a8db5e``). The design, bench, coverage and mutant checks of the top on
``4a8db5e`` (``--only``, own ``--out``) give 96.7% and 80%, coverage 1,463
of 1,463 lines and 535 of 535 branches. The four control survivors left
are in partition ring nodes, whose ``CTRL`` only keeps the lane clocks on;
the coverage record, section "Reset orders and late data bytes", gives the
reason for each. The partition's draw is unchanged at 90% and 80%.

Two further draws were run again on ``4a8db5e`` as mutant-only runs:

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - On ``4a8db5e``
   * - top, ``--seed 8``
     - 93.3% and 95% (``b8b0adf``)
     - 93.3% and 95%
   * - partition, ``--seed 6``
     - 93.3% and 70% (``5c230fb``)
     - 93.3% and 65%, control bar missed

Six of the partition draw's seven control survivors are in the ring node,
whose new logic gives the draw more to mutate. They change only the
partition's ``CTRL`` core copy, which keeps lane clocks on, or the cycle
in which a ``STAT0`` snapshot is taken inside the window that the
specification leaves free, so no test at the top's ports shows them; the
coverage record gives each. The other further draws were not run.

Documents
---------

The specification and the interface specification now state twelve points
that a reader had to guess (``8ca693d``): the last ``STAT0`` snapshot kept
through a core reset, the core copy of ``hold`` cleared until the reload,
mask loads at most every second cycle, the freedom of status-1 micro-ops,
``ring_out_valid`` from the second edge of a ring reset, the bound in which
a written value reaches the core copy, when a completion is counted, offers
ended by a core reset, a ``STAT0`` read during a handshake, the ring clock's
range, idle cycles inside a frame, and tags. The bound comes from the
mended node: the request rises at the ring edge after the one that takes
the data byte, and the core side loads it at the third or fourth core edge
after that, so one ring cycle and four core cycles; a write that meets a
running handshake waits for its acknowledge to rise and fall through both
synchronizers, which gives eight ring cycles and twelve core cycles.

DRC draws
---------

The draws of the earlier layouts no longer apply, so the new layouts were
drawn again in DRC-only runs, each with its own ``--out``: the partition
with ``--seed 2`` to ``--seed 7`` (two threads, about 9 minutes each) and
the top with ``--seed 2`` to ``--seed 13`` (two at a time at six threads,
15 to 18 minutes each). Every draw passed, with no marker outside the rules
that stock blocks break too. With the sign-off draws they cover 65 of the
partition's 80 windows, all but those over the banks, and 322 of the top's
570, 71 of them over the partitions (``scripts/drc_windows.py``); the last
four top draws added 6, 5, 9 and 8 windows.

Not run
-------

The further mutant draws other than the two above, the hand-off views and
a clean rebuild from a fresh clone were not run on these trees. ``make ci`` passed on the tree of
``4a8db5e``.
