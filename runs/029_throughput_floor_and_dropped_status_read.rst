Throughput floor and a dropped status read
==========================================

Bench changes
-------------

Two survivors of the top's eighth and ninth mutant draws had stayed open
in the record "Mutant draws six to nine, four new cases and further DRC
draws": a request-queue row select that only lowers the workload's gather
figure, and a partition ring node whose pending status read survives a
ring reset. ``b8b0adf`` adds a case for each:

- The ``workload`` run fails when either figure falls below that of the
  built dispatch at collector depth 3, 5,153 two-source and 3,496 gather
  elements per 1,000 cycles. These floors lie below the specification's
  6,000 and 4,000, which stay open under the sign-off goals check; they
  hold the built design against a loss of throughput. The figures were
  first checked to be the same from a start of zeros and from random
  starts (``+verilator+seed`` 1 to 3).
- ``ring_reset`` ends with 64 short phases. In each, a ring reset is
  followed by a ``STAT0`` read of one partition node, which arrives while
  the reload handshake after the reset still runs and so waits for the
  next handshake. A second ring reset, of one edge or of three, falls 2 to
  9 ring cycles after the read's header entered the ring, and ``STAT1`` to
  ``STAT3`` must read 0, ``STAT1`` again after the handshake that follows
  the reset. The specification now says that a ring reset which a single
  edge samples low has its full effect, as it said for the core reset.

A first form of the ring case read ``STAT1`` only first, before the
handshake that the mutant starts had loaded its snapshot, and a probe
with the draw's mutant bench showed it passing; the second ``STAT1`` read
closed that gap. Each case was seen to fail with the draw's own mutant
bench (its ``+signoff_mutant`` switch, compiled again with the new
testbench), from a start of zeros and from a random start, and every run
passes without it. The twelve runs together take about 10 s of simulation
without coverage instrumentation; ``ring_reset`` grew from 1,467 to 2,057
case records and now runs 22,810 cycles.

A third case followed (``5c230fb``), for a survivor of the partition's
sixth draw that the record above had left open: collector entry 2 of
lane 1 loaded into its operand c from port 1 whenever port 1 writes an
operand a. A probe outside the repository found the order that shows it,
port 0 writing a gather's source into a lane's third entry in the cycle
that port 1 writes another element's operand a, 122 times in 19,320
random rounds of gathers beside FMAs with index banks chosen per lane, in
every lane. Forty of those rounds, five for each lane, now end
``gather_scatter``, which fails 25 of its check phases with the mutant.
The draw's mutated netlist shows that the top's eighth-draw survivor in
``u_part_se``, which the record above took for the same kind, loads entry
2's operand b from port 0; the probe saw no run or random round reach the
order that would show it.

Mutant draws
------------

The top's eighth and ninth draws, and the partition's sixth, which had
missed its control bar, were run again on ``b8b0adf`` as mutant-only
runs:

.. list-table::
   :header-rows: 1

   * - Draw
     - On ``4dd80de``
     - On ``b8b0adf``
   * - top, ``--seed 8``
     - 93.3% and 85%
     - 93.3% and 95%
   * - top, ``--seed 9``
     - 93.3% and 95%
     - 96.7% and 95%
   * - partition, ``--seed 6``
     - 93.3% and 65% (fails)
     - 93.3% and 65% (fails); on ``5c230fb`` 93.3% and 70%

The eighth draw's ring survivor is caught by ``ring_reset``, and its
request-queue survivor (same-bank flags kept when the rows shift) by the
floor, but only from the random start that mutant runs use: there the
two-source figure falls to 5,148, while from a start of zeros the figures
are unchanged. The ninth draw's row-select survivor is caught by the
floor. On ``b8b0adf`` the partition's sixth draw was unchanged: its
seven control survivors were the same, five in the ring node (its CTRL
path, the snapshot's load and the held header) and two in a lane's
collector. The third case caught one of the two collector survivors, and
on ``5c230fb`` the draw meets its control bar of 70%, with no margin. The coverage record, section "Throughput floor and a dropped
status read", gives each. The other draws were not run again.

Whole runs
----------

Both levels' whole runs with ``--record`` on the tree of ``5c230fb``
(layouts of ``9c45227`` and ``c564a85``, unchanged) repeat every figure of
the table of recorded sign-off figures, as did those on ``b8b0adf``, so
``runs/signoff.csv`` did not change. The sign-off mutant draws give the same figures as before
(partition 90% and 80%, top 96.7% and 85%), line and branch coverage stays
full (383 of 383 and 169 of 169; 1,454 of 1,454 and 532 of 532) and the
rtl check proves every register (2,663 and 9,813). The project's scripts
on these runs pass with the same figures (flat setup +8.7 ps, 38.8 ps of
port skew between levels, the top 8.4 ps inside its share).

.. code-block:: text

   SIGNOFF PASS vec_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN lampang_vec (not signed off): 27 passed; open: size, goals; not applicable: frozen, antenna, rebuilt, faults, record

DRC draws
---------

Six more DRC-only draws of the top's layout of ``c564a85`` (``--seed 23``
to ``--seed 28``, two at a time at seven threads each, 16 minutes a draw)
passed, with no marker outside the rules that stock blocks break too.
They add 22 windows (2, 6, 3, 4, 5 and 2): the twenty-eight draws, the
sign-off draw among them, cover 363 of the 570 windows, 95 of them over the
partitions (``scripts/drc_windows.py``). Draws 29 and 30 were not started,
so that the whole runs above had the cores.

