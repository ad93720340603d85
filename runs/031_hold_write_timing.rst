Hold write timing at node 0
===========================

Fault
-----

A ring node whose ``ctrl_written`` reads
``data_in && frame_serve || frame_write && frame_register == REG_CTRL``
instead of ``data_in && frame_serve && frame_write && frame_register ==
REG_CTRL`` passed every run of ``dac28f0``. Once a CTRL write to any node has
passed it, and until the next header, such a node starts a handshake
whenever the last one has ended; each reloads the values already held, so
no value at the ports changes, only the time at which a new write reaches
the core copy.

Test
----

The specification (section "Configuration ring") bounds that time: a
written value reaches the core copy within one ring cycle and four core
cycles of the ring edge that takes the data byte when no handshake is
running. The ``ring`` run now ends with eight rounds (``26a6775``), each of
which writes the CTRL of a partition node, offers micro-ops in every cycle,
writes node 0's ``hold`` to 1 at least 100 core cycles into the round, once
every earlier handshake has ended, and clears it 120 cycles later. The hold
write carries the frame flag ``RING_PROMPT``. The bench fails:

- a micro-op accepted later than the bound after the ring edge that takes
  that write's data byte, until the next frame is sent (the first such
  micro-op of each write);
- a round in which no micro-op waits at the port when the next frame is
  sent, since the check would then see nothing;
- a flagged write that was never timed.

.. list-table::
   :header-rows: 1

   * - Run of ``ring``
     - Result
   * - RTL of ``26a6775``
     - passes, eight writes timed; the last acceptance after the edge is
       6.97 ns at most, against 8.03 ns (a probe of the bench that prints
       each acceptance, not committed)
   * - the fault above, in a copy of the RTL outside the tree
     - fails seven rounds, the first late micro-op 8.05 to 8.94 ns after
       the edge
   * - rounds of 20 micro-ops, from a case file outside the tree
     - fails all eight rounds (no micro-op waiting) and the count of timed
       writes (0 of 8)

.. code-block:: text

   ERROR ring phase 22 cycle 21467: micro-op tag 739 accepted 8.395 ns after the ring edge that took a hold write's data byte with no handshake running, beyond one ring cycle and four core cycles

Two narrower faults of the same line, ``data_in && frame_serve`` and
``data_in && frame_write && frame_register == REG_CTRL``, pass the
``ring``, ``ring_reset`` and ``core_reset`` runs. Each starts one extra
handshake after a frame, which by reasoning ends before the sender's next
frame can reach node 0 at the bench's clocks, and reloads the values
already held; they are listed as misses in the coverage record, section
"Handshakes started without a write", and in the README.

Checks
------

``make ci`` on ``26a6775`` passed: both levels' lock, design, bench,
coverage and mutant checks, the unit benches, the partition's placement
with equivalence, the early sign-off and the floorplan check. The top's
figures are unchanged by the new rounds: coverage 1,463 of 1,463 lines and
535 of 535 branches, mutants 96.7% (29 of 30) and 80% (16 of 20) with the
same four control survivors in partition ring nodes; the partition's bench
is unchanged. The RTL and the layouts are unchanged, so no layout or whole
sign-off was run again; the figures of run record "Ring handshake across
resets" stand.
