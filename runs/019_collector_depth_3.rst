Collector depth 3
=================

The coverage record showed that the collector copy hands out entries 0 to 2
only, so at ``COLLECTOR_DEPTH`` 8 five entries of every lane's collector and
of its copy at the top were never used. The depth had been set to 8 only
because it brought the partition nearest its planned 25,000 cells, which is
the fault that the design review's sizing finding names. X and Y are always
drawn from a lane's two oldest elements or from its address unit, an
address-unit read takes its entry with its completing grant, and an entry is
free again in the cycle after its completing grant, so three entries are
all that the arbiter can fill. The depth is now 3.

All twelve testbench runs gave identical completions, checks, figures and
cycle counts at depths 3 and 8 in the simulator, and the unit testbenches
pass at depth 3 (the partition's unit testbench had used entry 3 and now
spreads its elements over the entries it has). The cycle model gives the
same figures at every depth from 3 to 8.

The same change set settles the dispatch's lane selection in
``always_comb``. Synthesis reported that two continuous assignments read
the request queue's registers through a function, which an event-driven
simulator re-evaluates only when the function's argument changes. The
netlist and the bench's results are unchanged by it.

Both levels were synthesized and laid out again on the unchanged flow
(commit ``9c45227``), and run through the whole sign-off with ``--record``.
The timing, skew, drop and power figures below rest on the
``fakeregfile_128x64`` models (typical view only, no layout), so they are
estimates.

.. list-table::
   :header-rows: 1

   * - Partition
     - Depth 8 (layout of ``30bd2c1``)
     - Depth 3 (layout of ``9c45227``)
   * - synthesized cells, registers
     - 20,879, 3,813
     - 16,880, 2,663
   * - outline
     - 109.944 x 79.920 um
     - 99.198 x 72.900 um
   * - placed setup, functional mode, SS
     - -14.2 ps
     - +7.0 ps
   * - routed utilization
     - 54.4%
     - 54.2%
   * - sign-off setup (SS), hold (FF)
     - +9.6 ps, +8.7 ps
     - +14.6 ps, +8.0 ps
   * - clock skew, port-register skew
     - 24.6 ps, 19.6 ps
     - 12.5 ps, 7.1 ps
   * - drop
     - 0.46%
     - 0.52%
   * - power (activity of the workload run)
     - 39.3 mW
     - 36.9 mW
   * - mutants, all and control
     - 86.7%, 70%
     - 90%, 80%

The partition's whole run ends ``SIGNOFF PASS vec_part: 27 passed``.

.. list-table::
   :header-rows: 1

   * - Top
     - Depth 8 (layout of ``552c4f5``)
     - Depth 3 (layout of ``9c45227``)
   * - logic cells (sign-off count), registers
     - 66,482, 10,029
     - 65,134, 9,813
   * - outline
     - 313.524 x 196.560 um
     - 295.542 x 185.220 um
   * - placed setup at the port budgets
     - +48.0 ps
     - +29.6 ps
   * - routed setup (flow), router violations
     - +18.8 ps, 0
     - +5.0 ps, 0
   * - global-route edges over the adjusted capacity
     - 710
     - 257
   * - sign-off setup (SS), hold (FF)
     - +29.3 ps, +7.1 ps
     - +16.7 ps, +7.0 ps
   * - power
     - 203.8 mW
     - 194.1 mW

Flat timing of both levels (``scripts/flat_timing.py``) passes: setup
+16.7 ps at SS, hold +7.0 ps at FF, the top's part of every one of the
6,440 budgeted paths within its share by 15.4 ps at least, and port-register
skew 15.4 ps inside a partition and 30.5 ps between levels. The top's drop
is 1.56% on VDD and 1.64% on VSS, and both levels together 2.15%. Scan
shift, the four-state check, the floorplan figures (partition 54.2%,
channels 8.0 um, SLVT 12.2% and 31.7%) and the routed floorplan check pass.

The top's worst routed paths run from the address unit's landed and used
flags to the request queue's pending and select registers, which is the
grant loop, as before. The top's whole run ends ``SIGNOFF OPEN
lampang_vec: 27 passed; open: size, goals``. The throughput figures are
unchanged (5,153 and 3,496 listed elements per 1,000 cycles).

A second draw of the partition's mutants (``--seed 2``) on the depth-8
design had scored 83.3% and 60%, below the limits. Three of its survivors
were caught by new cases (a status read held across a core reset, negative
fused sums that start just below the top of the second adder block, and a
third collector entry filled from port 1), and the rest fall into classes
that the coverage record explains. On the depth-3 design the same draw
scores 90% and 75%.

The sign-off DRC check runs the deck on a draw of the die's windows: 36 of
80 in the partition and 114 of 570 at the top. Further draws on these
layouts, each a DRC-only run of the sign-off command with ``--seed``, also
passed: the partition with seeds 2 to 7, the top with seeds 2 to 8. The
windows that they cover together are counted in the run record "DRC window
draws of the depth-3 layouts".
