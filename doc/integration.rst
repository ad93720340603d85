Lampang-VEC integration notes
=============================

Lampang-VEC is delivered as a hardened top ``lampang_vec`` that contains four
placed copies of the hardened partition ``vec_part``. The chip integrates
the top as one macro. The partition's views are delivered too, because flat
timing of the chip reads both levels.

Hand-off views
--------------

``make handoff`` gathers every view into ``build/handoff/`` once both
levels are routed and their whole sign-off runs and the flat timing check
have run. Figures that rest on the bank and index SRAM models are
estimates, because the platform's ``fakeregfile_128x64`` has a typical
Liberty view alone and no layout.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Notes
   * - GDS
     - ``lampang_vec.gds``, ``vec_part.gds``
     - the top with the partitions' layout merged; the SRAMs are black boxes
   * - LEF
     - ``lampang_vec.lef``, ``vec_part.lef``
     - pins and obstructions as placed
   * - Liberty
     - ``lampang_vec_{SS,TT,FF}.lib``, ``vec_part_{SS,TT,FF}.lib``
     - one corner a file, each written in a session of its own
   * - Port budgets
     - ``vec_part_budget.tcl``
     - each partition output's arc and input's setup check at SS, from the
       budgets and the partition's own port registers
   * - Netlist
     - ``lampang_vec.v``, ``vec_part.v``
     - the final netlists, scan stitched
   * - SPEF
     - ``lampang_vec_{SS,TT,FF}.spef``, ``vec_part_{SS,TT,FF}.spef``
     - extracted by the sign-off runs
   * - SDC
     - ``lampang_vec.sdc``, ``vec_part.sdc``, ``func.sdc``, ``shift.sdc``
     - a mode's file (case analysis, shift periods) is read ahead of the
       level's clocks and ports
   * - Flat timing
     - ``flat_timing/{func,shift}_{SS,FF}.log``,
       ``flat_timing/boundary_*.rpt``, ``flat_timing/boundary_*.txt``
     - both levels read flat with each copy's parasitics; the worst paths
       through partition ports, and the top's part of each budgeted path

Clocks and resets
-----------------

``core_clk`` (1.0 GHz) enters at the north edge above the spine and
``ring_clk`` (250 MHz, asynchronous) at the west edge. Both resets are
active low and synchronous to their own clocks, so the chip must assert and
release each one with a synchronizer in its own domain. Either reset can be
asserted alone. At power-up, ``ring_rst_n`` must be asserted no later than
``core_rst_n`` is released and held low for at least one ``ring_clk`` cycle,
because the ring registers and the handshake's request take their reset
values only at a ring edge. The two resets may end in either order.

In shift mode both clocks run at 100 MHz and ``scan_en`` is high. The 25 scan
chains enter and leave on the west edge. Chains 0 to 19 pass through the
partitions (chain ``5k+j`` is chain ``j`` of partition ``k``), 20 to 23 are
the top's core chains and 24 its ring chain. The kit's scan flop has an
inverting output, so a chain of odd length inverts its data.

Port timing
-----------

The budgets that the chip must meet outside the block are those of the
interface specification. The north ports (``sq_*``) have 400 ps of input and
output delay, the south ports (``ls_*``) 500 ps of input and 450 ps of output
delay, and the ring ports 40% of the ring period.

``sq_uop_ready``, ``sq_mask_ready``, ``sq_cpl_valid``, ``ls_ld_ready`` and
``ls_st_valid`` are gated by ``core_rst_n`` inside the block, so each has a
short path from the reset input. The chip's reset synchronizer must
therefore sit close to the north edge.

Power
-----

Supplies are ``VDD`` and ``VSS`` on M8 and M9 straps over the whole die. The
drop analysis of the block assumes feed points on the M9 straps every 40 um
for each net, and the chip's grid must supply at least that. Each SRAM is
counted at 2.0 mW. The block's share of the 3% drop limit is 2.0% at the
top and 1.0% inside each partition.
