Design review
=============

The plan was reviewed against the requirements before design work began, by
readings that worked concrete cases through it: normal operation, limits,
errors and mode changes, and the budgets recomputed. A second reading of the
plan and the requirements added five cases (R-1 to R-5). Each fault below
was shown with a failing case, and the plan and the specification carry the
fix. The last column names the test or run that covers it. The state of each
test or run is kept in the README's table of targets and in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A collector entry held from the first grant to a free signal seen at
       the top after issue allows at most 4/5 x 8 = 6.4 elements a cycle at
       depth 4, and a 4-entry result queue with its credit loop caps
       two-source work at 4.6 to 5.3.
     - high
     - Issue follows from the grants, the top keeps an exact copy of each
       collector, and the completing grant reserves the write slot. No
       result queue and no credit crosses the partition boundary.
     - cycle model; ``FIGURE ew_elems_per_kcycle`` of the workload run (both
       below their targets because of the arbiter, open in ``signoff/pending``)
   * - DR-2
     - A gather that takes its collector entry at the ``vs2[e]`` grant holds
       it for 8 cycles, which allows at most 4.0 gathers a cycle.
     - high
     - The index element waits in the gather address unit, and the entry is
       taken when the source element lands.
     - ``FIGURE gather_elems_per_kcycle`` of the workload run (below its
       target because of the arbiter, open in ``signoff/pending``)
   * - DR-3
     - A lane with one operand waiting and another element needing two free
       banks got three grants for two operand ports.
     - medium
     - At most two operand grants and one completing grant per lane and
       cycle.
     - arbiter unit testbench assertions; three-source FMA streams in the
       hazards run
   * - DR-4
     - An all-zero mask gives a count of 0, and an operation on it never has
       a last element, so it never completes. The same holds after a core
       reset.
     - high
     - A micro-op with a count of 0 completes at issue. Counts are 8 bits
       and reset to 0.
     - mask run (all-zero and full masks); core reset run (listed micro-op in
       the first cycle after reset)
   * - DR-5
     - With toggle flags, a core reset makes the reload depend on the
       parity of past writes, and a status read can lose events.
     - high
     - Request and acknowledge with held data, a reload after either reset,
       status through a held snapshot. R-4 replaces the last-seen rule with
       a four-phase handshake.
     - ring, core reset and ring reset runs; sign-off crossings check
   * - DR-6
     - A one-element micro-op behind a 16-element one finishes in the same
       cycle, and a completion port without ready loses one.
     - medium
     - Completion FIFO as deep as the slots; completions carry the tag and
       may come out of order.
     - hazards run (every tag checked once)
   * - DR-7
     - With ``scan_en`` held at 1 in the flow, an ICG passes no edge, so the
       flow repairs no hold on chain hops into gated registers.
     - medium
     - The flow constraints leave ``scan_en`` free; only the sign-off modes
       set it.
     - sign-off hold slack in shift mode at FF, both levels; scan shift
       simulation
   * - DR-8
     - A gather with ``vd`` equal to ``vs1`` depends on contention, and an
       index of 200 aliases onto element 72.
     - medium
     - Destination equal to a source completes with status 2 and writes
       nothing. Only the low 7 bits of an index are used.
     - gather and scatter run
   * - DR-9
     - Banks at the pin edge left only M6 for about 600 signals, against
       543 to 657 free tracks.
     - high
     - Banks at the far edge with their pins facing the logic; collectors
       and bank registers at the pin edge.
     - floorplan check in CI; partition global routing without overflow
   * - DR-10
     - A 36 um spine needs about 2,080 vertical tracks for 1,900 available.
     - high
     - 48 um spine, buses on M5 and M7, M3 left to the spine's cells.
     - top global routing without overflow; top density map
   * - DR-11
     - Budgets of 0.30 + 0.47 + 0.20 + 0.03 ns left nothing for 100 ps of
       skew and 30 ps of derate, about -130 ps flat.
     - high
     - Read register at the pin edge (0.20 ns out), inputs 0.25 ns, results
       into a top register, 60 ps skew between partitions' port registers.
     - flat timing script at SS and FF in both modes
   * - DR-12
     - Operand landing with a decoded tag takes about 240 ps against 170 ps.
     - medium
     - One-hot entry and slot enables; operand inputs get 0.25 ns.
     - partition sign-off setup slack on ``opnd_*``
   * - DR-13
     - Sizing to the nearest 25,000 cells could pick depth 2, below the
       throughput target, or depth 8 only to add cells.
     - high
     - Depth chosen within 3 to 8 from what the arbiter can use: 3, since a
       lane never holds more than three elements in its collector. The
       partition's count below 25,000 is reported and the planned size
       corrected.
     - run record "Collector depth 3"; the testbench runs, identical
       cycle for cycle at depths 3 and 8
   * - R-1
     - A dense in-place ``fmadd`` writes element 0 on the edge that samples
       the read of element 64 from the same word.
     - high
     - The arbiter refuses a read whose bank and word meet the write
       reserved for the same edge. The macro model returns unknown data on
       such a collision.
     - hazards run (dense in-place FMA at peak rate); arbiter unit assertion
   * - R-2
     - At depth 3 a copy that takes entries when operands land lets four
       elements' operands be in flight for three entries.
     - high
     - The copy takes the entry at the first grant and frees it one cycle
       after the completing grant.
     - arbiter unit assertion (copy never over depth); hazards run
   * - R-3
     - A scatter granted ``vs1[e]`` and ``vs2[e]`` together reserves a write
       slot before its destination bank is known; two lanes then meet on one
       write port.
     - high
     - A scatter requests ``vs1[e]`` only after ``vs2[e]`` reaches the
       address unit, and reserves the slot at the computed bank.
     - gather and scatter run (two lanes scattering to one bank)
   * - R-4
     - A status read pending when the core enters reset is never
       acknowledged under a last-seen rule, and the node hangs.
     - high
     - Four-phase level handshake; the core serves any request still high
       after its reset.
     - core reset run (status read across a core reset)
   * - R-5
     - An integer element that needs a result slot already taken by younger
       FMA elements is refused every cycle while the FMA stream lasts.
     - medium
     - Integer results are delayed to the FMA latency, and load beats
       reserve write slots at the same distance, so all requests compete in
       one cycle in age order.
     - hazards run (integer element behind a dense FMA stream)

Noted, not faults
-----------------

A chain of dependent micro-ops runs at about three elements a cycle, because
the scoreboard works per register. The throughput targets are for
independent micro-ops, and the specification states the dependent rate.

Hold padding at the bank pins (50 ps macro hold, about 70 ps of delay at FF)
fits the 300 ps budget on paper. Partition sign-off at FF checks it.
