Second mutant draw of the top
=============================

The sign-off draw of the top's mutants scored 96.7% and 75% on the
depth-3 design. A second draw (``--seed 2``) of the sign-off command's
mutants check, on the tree of commit ``0079cb1``, scored 83.3% against the
85% limit:

.. code-block:: text

   fail all 83.333 % (at least 85), 25 of 30 caught
   pass control 85 % (at least 70), 17 of 20 caught

Of the five survivors, one could be shown at the ports. It made the
micro-op queue skip its bypass, so that a micro-op accepted into an empty
queue reached the head one cycle later. The workload run's gather then
completed 22 cycles after acceptance instead of 21, which the testbench
printed as a figure and did not check. The specification now gives the
rest of a gather's timeline (the write at E(17) and the completion four
cycles after the last write), and the testbench fails a one-element gather
without contention whose completion comes later than E(21). Set to 20
cycles, the check failed the workload run, and at 21 all twelve runs pass.

The other four survivors change nothing that the ports show, and the
coverage record gives the reason for each: a ring node that starts
handshakes back to back, a lane clock gate held open, the high-half bit of
a bank write gathered from other sources where a load beat writes, and one
lane's port-1 scalar flag inverted in the bank requests, which cost no
measurable throughput (3,496 to 3,500 gather elements per 1,000 cycles).

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (``0079cb1``)
     - After (``327113c``)
   * - top, ``--seed 2``
     - 83.3% and 85%
     - 86.7% and 90%

Both levels were then run through the whole sign-off again with ``--record`` on the tree
of ``35b96d3``, with the layouts unchanged. Every figure equals that of the
runs on ``754f501``, the bench's gather completion included (21 cycles):

.. code-block:: text

   SIGNOFF PASS vec_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   OPEN  size         1 of 2 items passed, 39 s
   PASS  mutants      2 of 2 items passed, 1497 s
   OPEN  goals        0 of 2 items passed, 0 s
   SIGNOFF OPEN lampang_vec (not signed off): 27 passed; open: size, goals; not applicable: frozen, antenna, rebuilt, faults, record
