Mutant draws six to nine, four new cases and further DRC draws
==============================================================

Mutant draws
------------

The sign-off command's mutant check was run alone with ``--seed 6`` to
``--seed 9`` (each with its own ``--out``), first on the tree of
``1fe5cb3`` (partition seeds 6 and 7, top seeds 6 to 9). The partition's
sixth draw failed its control bar (65%, 13 of 20, against 70%); the others
passed. The survivors were looked at in the netlist that the draw
mutated, with the draw's own mutant bench (its ``+signoff_mutant`` switch)
and, for three of them, with a copy of the RTL carrying the same change and
a few print statements, compiled with the same Verilator command outside
the repository. Several are explained by reasoning alone.

Four survivors of the top's draws could be shown at the ports, and four
cases now catch them (``48486d5``: ``int``; ``4dd80de``: ``ring``,
``mask`` and ``hazards``). Each case was seen to fail with its mutant on,
from a start of zeros and from a random start, and every run passes
without it. The cases and the reasons for the other survivors stand in the
coverage record, section "Sixth to ninth draws".

One finding needed a change of approach. The head's index-read flag in the
micro-op queue keeps no reset, and its mutant (the flag toggled while the
head waits) failed the ``mask`` run from a start of zeros but passed from
the random start that the mutant runs use. The new ``mask`` case therefore
makes a listed micro-op wait at the head for an older mask load of six
densities, so that its wait is of both odd and even lengths.

Another shows a limit of the bench: a mutant of the request queue's row
select (top, ninth draw) lowers the workload's gather figure from 3,496 to
3,414 elements per 1,000 cycles with every result right. The bench holds no
throughput floor, since the sign-off goals check judges the figures.

A case was also tried for a partition survivor (a ring node's data-seen
flag cleared by every header): ``STAT0`` reads whose data byte follows 30
and 60 ring cycles late. It did not catch the mutant, whose effect needs a
second header while a frame is held, which the one-frame rule excludes, and
it was not kept.

All draws on the tree of ``4dd80de``:

.. list-table::
   :header-rows: 1

   * - Draw
     - Partition
     - Top
   * - ``--seed 6``
     - 93.3% and 65% (fails)
     - 90% and 95%
   * - ``--seed 7``
     - 93.3% and 85%
     - 96.7% and 80%
   * - ``--seed 8``
     - 93.3% and 75%
     - 93.3% and 85%
   * - ``--seed 9``
     - 96.7% and 80%
     - 93.3% and 95%

The new cases come after every earlier phase of their runs, so a mutant
that an earlier run caught is still caught; the draws 2 to 5 of the record
"Clean rebuild, GDS time stamps and the fourth and fifth mutant draws"
stand as they were measured on ``1fe5cb3``, and were not run again. The
``int``, ``ring``, ``mask`` and ``hazards`` runs now take 6,331, 17,748,
6,452 and 10,863 cycles (4,862, 16,350, 4,470 and 7,606 before), and the
twelve runs together 9.1 s of simulation without coverage instrumentation.
The workload's figures are unchanged.

Whole runs
----------

Both levels' whole runs with ``--record`` on the tree of ``4dd80de``
(layouts of ``9c45227`` and ``c564a85``, unchanged) ended as before, with
every figure of the table of recorded sign-off figures unchanged, the same
sign-off mutant figures (partition 90% and 80%, top 96.7% and 85%), full
line and branch coverage (383 of 383 and 169 of 169; 1,454 of 1,454 and 532
of 532) and every register proved (2,663 and 9,813). The project's scripts
on these runs repeat their figures too (flat setup +8.7 ps, 38.8 ps of port
skew between levels).

.. code-block:: text

   SIGNOFF PASS vec_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN lampang_vec (not signed off): 27 passed; open: size, goals; not applicable: frozen, antenna, rebuilt, faults, record

DRC draws
---------

Fourteen more DRC-only draws of the top's layout of ``c564a85``
(``--seed 9`` to ``--seed 22``, each 13 to 16 minutes at seven or eight
threads) passed, with no marker outside the rules that stock blocks break
too. Seeds 9 to 14 add 42 windows to the 270 of the earlier eight (11, 6,
4, 10, 7 and 4), and seeds 15 to 22 add 29 more (3, 6, 4, 5, 4, 3, 1 and
3): together the twenty-two draws cover 341 of the 570 windows, 79 of them
over the partitions (``scripts/drc_windows.py``; the sign-off draw is that
of the top's whole run above). Each draw now adds a handful of windows, so
further draws will not cover the die in reasonable time; the strip south
of the partitions and most windows over them remain unchecked.
