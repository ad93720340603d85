Lampang-VEC coverage
====================

Line and branch coverage of the RTL is measured by the simulator's own
coverage over every run of the top-level testbench, with
``scripts/coverage.py``. The top level counts the modules that only the top
holds, and the partition counts the modules of ``vec_part``. The instances of
a module, and its copies for other parameters, count as one. A branch is each
arm of an ``if`` (an implied ``else`` included), each arm of a ``?:`` and each
case item. The target is 90% of lines and 90% of branches at each level, and
the script fails below it or when a build, a run or its data is missing.

Measured figures
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
   * - ``lampang_vec``
     - 100.0% (1,064 of 1,064)
     - 100.0% (324 of 324)
   * - ``vec_part``
     - 99.2% (383 of 386)
     - 99.4% (155 of 156)

The figures are the same with the case files before and after the bench's
loads-last, ring-gap and near-cancellation cases were added. Those cases
reach no new line or branch, and were written against surviving mutants.

Unreachable code
----------------

.. list-table::
   :header-rows: 1

   * - Module
     - Lines
     - Reason
   * - ``vec_sync``
     - the reset branch (``if (!rst_n)`` and its two assignments)
     - every instance ties ``rst_n`` high, because the handshake's
       synchronizers must keep the other side's level through a reset

No line or branch is excluded from the figures. The list above stands for
the only points that were not reached.
