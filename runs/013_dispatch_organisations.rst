Dispatch arbiter organisations
==============================

The arbiter must close its grant loop in one cycle at 1.0 GHz and still give
at least 6.0 listed elements a cycle on two-source operations and 4.0 on
gather. Three organisations were built and synthesized alone at SS (LVT,
RVT and SLVT, a 1,000 ps clock) before any layout of the top.

The first ran three age-ordered rounds a cycle over request rows shared by
the lanes. The cycle model had shown that the plan's per-lane windows reach
only about 6.0 even with an ideal serial arbiter, and that rows ordered by
index word with three rounds reach 6.6. Each round synthesized at about
1.06 ns, about 40 gate levels, so three rounds in series were far too deep.

The second split arbitration into a registered selection stage (four
candidates a lane, the incoming group and a landing gather index taken by
bypass) and a pick of two rounds. It passed every run of the testbench,
but the pick still ran its rounds in series and gave reads back when a
completing read lacked its write slot, about 75 gate levels.

The third moved the write-slot contest into the selection stage so that the
pick never gives a read back. The pick fell to 10,361 cells, but the depth
moved into selection, and the model lost 0.6 elements a cycle, because with
one offer set per lane only about 11 of 16 reads offered are granted.

.. list-table::
   :header-rows: 1

   * - Organisation
     - Model, two-source / gather
     - Testbench, per 1,000 cycles
     - Dispatch cells
     - Worst path (ns)
   * - three rounds over shared rows
     - 6.59 / 4.80
     - 6,475 / 4,628
     - 141,813
     - 4.84
   * - selection, then two rounds with give-back
     - 6.31 / 4.39
     - 6,215 / 4,260
     - 93,184
     - 2.44
   * - selection with write slots, pick without give-back
     - 5.72 / 4.02
     - 5,073 / 3,995
     - 110,016
     - 2.35

The model figures are listed elements a cycle at collector depth 8 (the
first row at depth 4, where the model gives the same figure), from
``python3 model/perf_model.py`` of each organisation's commit. The
testbench figures come from the workload run of each organisation's RTL
(the third was not committed). None of the three closes timing or fits the
top's cell limit, so the target of a one-cycle grant loop stands unmet
after three attempts, and the next organisation trades throughput for a
loop that closes.
