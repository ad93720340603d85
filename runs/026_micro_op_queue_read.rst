Micro-op queue read and the top's port nets
===========================================

Synthesis and lint of the top warned that the micro-op queue's read of its
oldest entry could pass the end of the array: the queue holds seven entries
behind its head, indexed by a 3-bit read pointer, and at the value 7
simulation gives x while the netlist may take any value (the message stands
in "Tools", section "Log excerpts"). The pointer wraps from 6 to 0 and is
reset to 0, so it never holds 7 in operation, but there the RTL and a
netlist could part, and it was the only read past an array's end that lint
reported. Commit ``25a5944`` reads the
oldest entry by comparing the pointer with each entry's number, with entry 0
as the default. The warning is gone from synthesis and lint, the bench's
twelve runs pass with the same figures, and the unit testbenches pass.

The RTL change needed both levels again. The partition's netlist, layout and
views came out byte for byte as before. The top's netlist changed:

.. list-table::
   :header-rows: 1

   * - Top netlist
     - Before (``9c45227``)
     - After (``25a5944``)
   * - cells, buffers and ties aside (the size check's figure)
     - 65,134
     - 64,939
   * - registers
     - 9,813
     - 9,813
   * - inverters on flip-flop outputs
     - 8,194
     - 8,200

Layout
------

The flow of ``9c45227`` gave the new netlist a routed setup slack of
-13.4 ps: the grant loop (the address unit's used flags into the request
queue's Y registers), which the global route had repaired to -0.1 ps, lost
13 ps on the extracted wires, and the ECO stage then mended hold alone.
Three changes followed, each judged on the routed top (see the table of
runs):

* The ECO stage now mends setup on the extracted wires of the routed
  database, on paths within 5 ps of the period, before it pads hold
  (``a475250``). Routed setup came to +1.0 ps. The partition, whose routed
  paths keep 14.7 ps, came out unchanged.
* Sign-off's electrical check then failed one port: ``sq_uop_data[22]`` fed
  an AO221 gate with no buffer between. The setup repair at the global
  route had moved that load ahead of the port's buffer. The nets of the
  functional ports are now held as ``buffer_ports`` leaves them
  (``c564a85``).
* With the scan ports' nets held too, the net from ``scan_in[20]`` to the
  buffer next to its chain ran 325 um and its slew reached 0.323 ns, against
  0.32 ns. The scan ports are timed at the shift clock, where setup repair
  has nothing to mend, so their nets stay free for the slew repair, and only
  the 781 functional ports' nets are held.

The last layout placed at +40.4 ps with the partitions at their port
budgets and routed with no router violation; after the ECO its setup slack
is +1.6 ps and its hold slack +7.1 ps at the flow's final stage.

Sign-off
--------

The partition's whole run on the tree of ``3ab61f9`` ends ``SIGNOFF PASS
vec_part: 27 passed`` with every figure of the run record "Collector depth
3". The top's whole run on the tree of ``c564a85`` ends ``SIGNOFF OPEN
lampang_vec (not signed off): 27 passed; open: size, goals``, as before.
Figures that touch ``fakeregfile_128x64`` are estimates.

.. list-table::
   :header-rows: 1

   * - Top
     - Layout of ``9c45227``
     - Layout of ``c564a85``
   * - outline
     - 295.542 x 185.220 um
     - 295.002 x 184.680 um
   * - sign-off setup (SS), hold (FF)
     - +16.7 ps, +7.0 ps
     - +8.7 ps, +7.1 ps
   * - clock skew (sign-off clocks check)
     - 13.5 ps
     - 21.2 ps
   * - drop, VDD and VSS
     - 1.56%, 1.64%
     - 1.55%, 1.62%
   * - power (activity of the workload run)
     - 194.06 mW
     - 194.01 mW
   * - line and branch coverage
     - 1,449 of 1,449, 530 of 530
     - 1,454 of 1,454, 532 of 532
   * - rtl check, registers proved
     - 9,812 of 9,813
     - 9,813 of 9,813
   * - mutants, all and control
     - 96.7%, 85%
     - 96.7%, 85%

The rtl check no longer leaves the scoreboard's ``conflict[0]`` to random
runs. Its next state depends on the oldest entry that the queue offers to
the scoreboard, but the runs do not tell whether the safe read or the new
netlist's structure settled the point.

Flat timing of both levels (``scripts/flat_timing.py``) passes: setup
+8.7 ps at SS, hold +7.1 ps at FF, the top's part of each of the 6,440
budgeted paths within its share by 8.4 ps at least (15.4 ps before), and
port-register skew 15.4 ps inside a partition, 19.6 ps in the top and
38.8 ps between levels (30.5 ps before), against 30 and 60 ps.
Both levels together drop 2.13% against 3% (2.15% before), and scan shift
through every chain, the floorplan figures (channels 8.0 um, SLVT 12.2% in
the partition and 31.1% in the top) and the routed floorplan check pass.

The mutant draws were run again on this tree, each with its own ``--out``:
the top's second and third draws (``--seed 2`` and ``--seed 3``) score
86.7% and 100%, and 90% and 100%, the partition's 96.7% and 75%, and 90%
and 95%, each with the survivors that the coverage record explains. The
throughput figures are unchanged (5,153 and 3,496 listed elements per
1,000 cycles).

The top's seven further DRC draws (``--seed 2`` to ``--seed 8``, DRC-only
runs of the sign-off command, each with its own ``--out``) were repeated on
the layout of ``c564a85``, and all passed with no marker outside the rules
that stock blocks break too. With the sign-off draw they cover 270 of the
die's 570 windows, 37 of them over the partitions
(``scripts/drc_windows.py``), against 270 and 40 on the earlier layout.
As before, the strip south of the partitions and most windows over them
were not drawn. The partition's draws stand, since its layout is unchanged.
