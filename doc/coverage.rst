Lampang-VEC coverage
====================

Line and branch coverage of the RTL is measured by the sign-off command's
coverage check over every run of the testbench, against 90% of lines and 90%
of branches at each level. No place in the RTL switches coverage off.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Run
   * - ``lampang_vec``
     - 100% (1,447 of 1,447)
     - 100% (530 of 530)
     - whole sign-off of the top, layout of commit df5269a
   * - ``vec_part``
     - 100% (383 of 383)
     - 100% (169 of 169)
     - whole sign-off of the partition, commit df5269a

The check leaves out one point in constant functions or in code that
constants switch off, at each level. The reset branch of ``vec_sync`` is such
code, because every instance ties its reset high so that each side of the
ring handshake keeps the other side's level through a reset.

The bench's loads-last, ring-gap and near-cancellation cases were written
against surviving mutants and reach no new line or branch.
