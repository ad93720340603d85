Lampang-VEC microarchitecture
=============================

The RTL is split into units, one module a file, under ``rtl/``. Shared sizes
and codes are in ``vec_pkg``.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Level
     - Contents
   * - ``lampang_vec``
     - top
     - the top: ``vec_issue``, ``vec_dispatch``, the ring master and the four
       ``vec_part`` instances
   * - ``vec_issue``
     - top
     - micro-op queue, decode, scoreboard, in-flight slots, index compressor,
       count array, index SRAMs, element generator, completion FIFO
   * - ``vec_dispatch``
     - top
     - element request queues, arbiter, collector copies, write-slot
       reservation, gather address unit, read and write crossbars, bank pin
       registers, result registers, load and store beat logic
   * - ``vec_ring_node``
     - both
     - a ring node: ring registers, handshake into the core domain, core
       copies and status snapshot; the top's ring master is one
   * - ``vec_part``
     - partition
     - two ``vec_lane``, two ``vec_collector``, the bank interface with four
       banks, a ``vec_ring_node``
   * - ``vec_lane``
     - partition
     - ``vec_fma`` (4 stages) and ``vec_alu`` (2 stages and 2 of delay), the
       result register
   * - ``vec_regfile_ram``
     - both
     - wrapper of ``fakeregfile_128x64``
   * - ``vec_sync``
     - both
     - two-flop synchronizer
   * - ``vec_clock_gate``
     - both
     - clock gate on the kit's ICG cell, test enable on ``scan_en``

Issue to dispatch
-----------------

``vec_issue`` hands each issued micro-op that moves elements or beats
(classes 0 to 5, not completed at issue) to ``vec_dispatch``, then its element
groups, one index word a cycle. ``vec_dispatch`` returns each written element
and each finished beat, and ``vec_issue`` counts them against the slot.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir (from issue)
     - Width
     - Meaning
   * - ``op_valid``
     - out
     - 1
     - a micro-op takes slot ``op_slot`` this cycle
   * - ``op_slot``
     - out
     - 3
     - in-flight slot
   * - ``op_class``, ``op_func``
     - out
     - 3, 4
     - class and function
   * - ``op_vd``, ``op_vs1``, ``op_vs2``, ``op_vs3``
     - out
     - 5 each
     - registers
   * - ``op_scalar_en``, ``op_scalar``
     - out
     - 1, 32
     - operand b comes from the scalar
   * - ``grp_valid``, ``grp_ready``
     - out, in
     - 1, 1
     - an element group is handed over at an edge where both are high
   * - ``grp_slot``
     - out
     - 3
     - the group's micro-op
   * - ``grp_lane_valid``
     - out
     - 8
     - slot ``i`` of the index word is valid; it goes to lane ``i``
   * - ``grp_elem``
     - out
     - 56
     - element number of slot ``i`` in bits ``7i+6:7i``
   * - ``done_lane_valid``, ``done_lane_slot``
     - in
     - 8, 24
     - an element's result from lane ``i`` is written; its slot
   * - ``done_load_valid``, ``done_load_slot``
     - in
     - 1, 3
     - a load beat (eight elements) is written
   * - ``done_store_valid``, ``done_store_slot``
     - in
     - 1, 3
     - a store beat (eight elements) is accepted by the load-store unit

``op_valid`` comes at least one cycle before the first group of its slot.
Groups of one micro-op are handed over in order, and groups of different
micro-ops in issue order. The request queue holds ``QUEUE_DEPTH`` groups as
rows in age order, and ``grp_ready`` is high while a row is free or the
oldest row leaves at the coming edge. It depends neither on ``grp_valid``
nor on ``grp_lane_valid``.

``done_lane_valid`` and ``done_load_valid`` are high in the cycle whose
closing edge writes the element or the beat into its banks.
``done_store_valid`` is high in the cycle after the load-store unit accepts
the beat.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - Module
     - Ports
   * - ``vec_regfile_ram``
     - ``clk``, ``rd_en``, ``rd_addr[6:0]``, ``rd_data[63:0]``, ``wr_en``,
       ``wr_addr[6:0]``, ``wr_data[63:0]``, ``wr_mask[63:0]``; one
       ``fakeregfile_128x64`` with ``rclk`` and ``wclk`` both on ``clk``;
       ``rd_data`` is valid in the cycle after a read and holds otherwise
   * - ``vec_sync``
     - ``clk``, ``rst_n``, ``d``, ``q``; two flip-flops, reset to 0
   * - ``vec_clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``; the kit's ICG cell
   * - ``vec_ring_node``
     - parameter ``CTRL_BITS``; ``ring_clk``, ``ring_rst_n``, ``core_clk``,
       ``core_rst_n``, ``ring_in_valid``, ``ring_in_data[7:0]``,
       ``ring_out_valid``, ``ring_out_data[7:0]``, ``ctrl[CTRL_BITS-1:0]``
       (core copy of ``CTRL``), ``status_count[31:0]`` (core domain)

Top to partitions
-----------------

``vec_dispatch`` drives the pins of all four partitions as flat buses, and
``lampang_vec`` slices them: partition ``k`` takes bank bits of banks ``4k``
to ``4k+3``, lane bits of lanes ``2k`` and ``2k+1``, and operand ports ``4k``
to ``4k+3``. For example ``bank_rd_addr[112-1:0]`` holds 7 bits for each of
16 banks, and ``opnd_data[511:0]`` 32 bits for each of 16 operand ports.

The ring passes the ring master (node 0), then ``u_part_nw``, ``u_part_ne``,
``u_part_se`` and ``u_part_sw``.
