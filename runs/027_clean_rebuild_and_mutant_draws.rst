Clean rebuild, GDS time stamps and the fourth and fifth mutant draws
====================================================================

Clean rebuild
-------------

A fresh clone of commit ``7713583`` was built with an empty build folder
(its own folder under the cache, not the one that the whole runs use) by
``make layout-part layout-top``, at the flow's pinned four threads: both
levels from synthesis to GDS and the partition's views took 7 min 12 s
(27 min 31 s of processor time). Every file of both levels' build folders,
logs aside, was then compared with the folder that the whole runs of
record "Micro-op queue read and the top's port nets" judged:

.. list-table::
   :header-rows: 1

   * - Files
     - Result
   * - synthesized netlists, every stage's database, the final DEF,
       netlist and SPEF, the partition's LEF, timing views and port budgets,
       the stage reports
     - equal byte for byte
   * - the synthesis summary
     - differs only in its processor time and memory lines
   * - both GDS files
     - equal in geometry (KLayout's layout comparison, 203 and 292 cells),
       different in bytes

The streams differed only in the time stamps that a GDS file carries in its
header and in each cell. Since the top's GDS stage hashes the partition's
GDS, an unchanged rebuild of the partition made the top's merge run again,
and the sign-off level check would have seen a new partition GDS. Commit
``a0bf0b0`` streams without time stamps. The clone, brought to commit
``9349f89``, then gave both GDS files byte for byte as the build folder did
(partition ``ec387402``, top ``3f9028f6``, first eight hexadecimal digits
of SHA-256). The layouts themselves (DEF and databases) are unchanged.

Fourth and fifth mutant draws
-----------------------------

Two further draws of the sign-off command's mutants (``--seed 4`` and
``--seed 5``) ran on the tree of ``7713583``, each with its own ``--out``.
The partition's fifth draw failed its limit (83.3%, 25 of 30 caught,
against 85%). Two of the partition's survivors could be shown at the ports,
both in the FMA's adder, whose leading-zero and leading-one counts are kept
per block for a carry in of 0 and of 1, and whose block carries depend on
how the multiplier's carry-save rows split the sum. The ``fp`` run gained
two cases (the coverage record gives them), each first checked on the FMA
unit testbench with a copy of its mutant, outside the repository:

* twelve more rounds of inexact cancellation (``b619e48``), from a
  generator of their own so that the earlier cases stay byte for byte;
* four register pairs of additions whose carry runs through a long run of
  ones in the larger operand, at every alignment (``9349f89``).

One survivor of the top's fifth draw could be shown too: a lane's second
free collector entry with entry 2's busy bit inverted, which gives a new Y
cell the entry of the address-unit read beside it. The state that shows it
arose in lanes 0 to 2 only. The ``gather_scatter`` run's third-entry case is
now repeated 96 times with random index banks and lanes (``1fe5cb3``), which
a probe outside the repository saw reach the state in every lane; with the
mutant the phase watchdog fails the run.

The ``fp`` run now takes 29,938 cycles (11,581 before) and
``gather_scatter`` 33,312, and the twelve runs still pass with the same
throughput figures. All draws on the tree of
``1fe5cb3`` (mutant-only runs, each with its own ``--out``), against those
on the earlier bench (seeds 2 and 3 from record "Micro-op queue read and the
top's port nets", seeds 4 and 5 from the tree of ``7713583``):

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After (``1fe5cb3``)
   * - partition, ``--seed 2``
     - 96.7% and 75%
     - 96.7% and 75%
   * - partition, ``--seed 3``
     - 90% and 95%
     - 90% and 95%
   * - partition, ``--seed 4``
     - 96.7% and 80%
     - 100% and 85%
   * - partition, ``--seed 5``
     - 83.3% and 85% (fails)
     - 86.7% and 85%
   * - top, ``--seed 2``
     - 86.7% and 100%
     - 86.7% and 100%
   * - top, ``--seed 3``
     - 90% and 100%
     - 90% and 100%
   * - top, ``--seed 4``
     - 100% and 100%
     - 100% and 100%
   * - top, ``--seed 5``
     - 90% and 85%
     - 93.3% and 85%

The remaining survivors of the new draws, and what is known of each, stand
in the coverage record. Two of the top's fifth draw were not settled: the
age key of one lane, and bit 19 of a status count, which the bench's time
limit cannot reach.

Whole runs
----------

Both levels' whole runs with ``--record`` on the tree of ``1fe5cb3``
ended as before, with every figure of the table of recorded sign-off figures
unchanged:

.. code-block:: text

   SIGNOFF PASS vec_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN lampang_vec (not signed off): 27 passed; open: size, goals; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - setup and hold slack, extracted (estimates)
     - +14.6 ps, +8.0 ps
     - +8.7 ps, +7.1 ps
   * - clock skew
     - 12.5 ps
     - 21.2 ps
   * - worst drop (estimates)
     - 0.52%
     - 1.62%
   * - mutants, sign-off draw
     - 90% and 80%
     - 96.7% and 85%
   * - line and branch coverage
     - 383 of 383, 169 of 169
     - 1,454 of 1,454, 532 of 532
   * - registers proved by the rtl check
     - all
     - 9,813 of 9,813
   * - cells, buffers and ties aside
     - 16,874
     - 64,939

The project's scripts on these runs pass and give the same figures:
flat timing (setup +8.7 ps at SS, hold +7.1 ps at FF, the top within its
share by 8.4 ps, port-register skew 15.4 ps inside a partition, 19.6 ps in
the top and 38.8 ps between levels), the drop of both levels together
(2.13%), scan shift through every chain, the floorplan figures, the
four-state check and the routed floorplan check.
