Third mutant draw
=================

A third draw of the sign-off command's mutants (``--seed 3``) on the tree
of commit ``001a2eb`` passed its limits at both levels:

.. code-block:: text

   vec_part     pass all 90 % (at least 85), 27 of 30 caught
                pass control 95 % (at least 70), 19 of 20 caught
   lampang_vec  pass all 86.667 % (at least 85), 26 of 30 caught
                pass control 85 % (at least 70), 17 of 20 caught

Four of the top's seven survivors could be shown at the ports, and so could
one survivor of the sign-off draw's control set that had stood since the
first full pass:

* one copy of the scoreboard's check of an FMA's third source against an
  older destination (slot 5), so that an FMA read ``vs3`` before its writer
  had written it;
* an illegal mask load that started the compressor and took the next mask;
* a load-beat slot table that never handed out slot 5, and an issue slot
  table that never counted slot 0 as free, so that only seven micro-ops
  could be in flight;
* a lane valid bit without its reset, which lets a stale result through a
  core reset of one cycle.

The testbench gained a case for each (``hazards``, ``mask``, ``lsu`` and
``core_reset``), and each case failed with its mutant on, for example:

.. code-block:: text

   ERROR hazards phase 24 cycle 7111: store beat 0 of store 0 in phase, element 0: expected 4a71a064, seen d555defb
   ERROR lsu phase 9 cycle 33557: phase watchdog: 9 of 9 micro-ops accepted, 1 completed, ...

The scoreboard case first survived although it read ``vs3`` early, because
the writer stored the same value in every phase; the writer now takes a new
scalar in each. The reset case needs a reset that one edge samples, which
the specification now states has its full effect. The other survivors
change nothing at the ports, and the coverage record gives the reasons.
All twelve runs still pass at both levels, with the same figures (3,805
cycles, 5,153 and 3,496 listed elements per 1,000 cycles, gather
completion at 21 cycles).

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (``001a2eb``)
     - After (``dfa050b``)
   * - top, sign-off draw
     - 96.7% and 75%
     - 96.7% and 80%
   * - top, ``--seed 2``
     - 86.7% and 90%
     - 86.7% and 90%
   * - top, ``--seed 3``
     - 86.7% and 85%
     - 90% and 100%
   * - partition, sign-off draw
     - 90% and 80%
     - 90% and 80%
   * - partition, ``--seed 2``
     - 90% and 75%
     - 96.7% and 75%
   * - partition, ``--seed 3``
     - 90% and 95%
     - 90% and 95%

The partition's figures after the change come from its whole run with
``--record`` on ``dfa050b`` (``SIGNOFF PASS vec_part: 27 passed``) and two
mutant-only runs. The top's come from mutant-only runs on the same tree,
and its whole run repeated the sign-off draw's figure.
