Lampang-VEC interface
=====================

The ports of ``lampang_vec`` and ``vec_part`` and the ring registers are
specified below as they are seen from outside each level. The operations
themselves, the formats and the reset behaviour are in the specification.

Top ports
---------

Every port is synchronous to ``core_clk`` unless it is listed with the ring
or as a clock or reset. A transfer on a valid/ready port takes place at a
rising edge where both are high. A valid, once raised, stays high with its
data steady until the transfer, and a ready may fall without a transfer. A
core reset ends every offer: a valid may fall during it, and one high after it
is a new offer.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - north
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - north
     - core reset, active low, synchronous to ``core_clk``
   * - ``sq_uop_valid``, ``sq_uop_ready``
     - in, out
     - 1, 1
     - north
     - micro-op handshake
   * - ``sq_uop_data``
     - in
     - 64
     - north
     - micro-op
   * - ``sq_scalar``
     - in
     - 32
     - north
     - scalar operand, sampled with the micro-op
   * - ``sq_mask_valid``, ``sq_mask_ready``
     - in, out
     - 1, 1
     - north
     - mask handshake
   * - ``sq_mask_data``
     - in
     - 128
     - north
     - mask, bit ``e`` lists element ``e``
   * - ``sq_cpl_valid``
     - out
     - 1
     - north
     - completion, one cycle, no ready
   * - ``sq_cpl_data``
     - out
     - 16
     - north
     - tag in bits 13:0, status in bits 15:14
   * - ``ls_ld_valid``, ``ls_ld_ready``
     - in, out
     - 1, 1
     - south
     - load beat handshake
   * - ``ls_ld_data``
     - in
     - 256
     - south
     - load beat, element ``8j+i`` in bits ``32i+31:32i``
   * - ``ls_st_valid``, ``ls_st_ready``
     - out, in
     - 1, 1
     - south
     - store beat handshake
   * - ``ls_st_data``
     - out
     - 256
     - south
     - store beat, same layout
   * - ``ring_clk``
     - in
     - 1
     - west
     - ring clock, 250 MHz or slower, in any phase to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - west
     - ring reset, active low, synchronous to ``ring_clk``
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - west
     - ring bytes in, on ``ring_clk``
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - west
     - ring bytes out, on ``ring_clk``
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 25, 25
     - west
     - scan chains: 0 to 19 pass through the partitions (chain ``5k+j`` is
       chain ``j`` of partition ``k``, where chain 4 is its ring chain), 20 to
       23 are the top's core chains, 24 the top's ring chain

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
   * - ``sq_*``
     - 400 ps
     - 400 ps
   * - ``ls_*``
     - 500 ps
     - 450 ps
   * - ``ring_in_*``, ``ring_out_*``
     - 1.6 ns (40% of the ring period)
     - 1.6 ns

Partition ports
---------------

All pins of ``vec_part`` are on its spine-facing edge. Lane ``l`` of partition
``k`` is cluster lane ``2k+l``. Operand port ``p`` is port ``p mod 2`` of lane
``p div 2``. Bank fields are packed with local bank ``j`` at the low end of
each group (for example, bits ``7j+6:7j`` of ``bank_rd_addr``).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``, ``core_rst_n``, ``ring_clk``, ``ring_rst_n``
     - in
     - 1 each
     - clocks and resets
   * - ``bank_rd_en``
     - in
     - 4
     - read enable of each local bank, straight to the macro
   * - ``bank_rd_addr``
     - in
     - 28
     - read word of each bank, 7 bits each
   * - ``bank_rd_hi``
     - in
     - 4
     - selects bits 63:32 of the word read, held for the next cycle
   * - ``bank_rd_data``
     - out
     - 128
     - the selected element of each bank, from the read register, in the
       cycle after the macro read
   * - ``bank_wr_en``, ``bank_wr_addr``, ``bank_wr_hi``
     - in
     - 4, 28, 4
     - write enable, word and half of each bank, straight to the macro
   * - ``bank_wr_data``
     - in
     - 128
     - element written into each bank (copied to both halves; the mask
       selects one)
   * - ``opnd_valid``
     - in
     - 4
     - an operand arrives on port ``p``
   * - ``opnd_entry``
     - in
     - 4 x ``COLLECTOR_DEPTH``
     - one-hot collector entry of each port
   * - ``opnd_slot``
     - in
     - 12
     - one-hot operand slot of each port (a, b, c)
   * - ``opnd_last``
     - in
     - 4
     - this operand completes the entry; the lane issues it in the next cycle
   * - ``opnd_op``
     - in
     - 20
     - 5 bits a port: bit 4 is the unit (0 FMA, 1 ALU), bits 3:0 ``func``
   * - ``opnd_tag``
     - in
     - 40
     - 10 bits a port: in-flight slot (bits 9:7) and destination element
       (bits 6:0)
   * - ``opnd_data``
     - in
     - 128
     - 32 bits a port
   * - ``res_valid``
     - out
     - 2
     - a result of each lane, from its result register
   * - ``res_tag``
     - out
     - 20
     - the element's tag, 10 bits a lane
   * - ``res_data``
     - out
     - 64
     - 32 bits a lane
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``
     - in, out
     - 1, 8, 1, 8
     - the ring, on ``ring_clk``
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 5, 5
     - four core chains and one ring chain (4)

An operand with ``opnd_valid`` high is written into the entry and slot named,
and the entry's operation and tag are written with it (two ports that write
one entry in one cycle carry the same operation and tag). An entry whose
completing operand is written at edge E(t) is issued in cycle t+1, and its
result is on ``res_*`` in cycle t+5. Each lane issues at most one entry a
cycle, because the top sends at most one completing operand to a lane in a
cycle.

Partition port budgets
----------------------

Each budget is the time inside the partition, from the pin to the capturing
register or macro pin, or from the launching register to the pin. The top
holds the rest of the period, less the 30 ps of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Inside the partition
     - Left to the top
   * - ``bank_rd_*``, ``bank_wr_*`` (in)
     - 300 ps to the macro, its setup included
     - 670 ps
   * - ``bank_rd_data`` (out)
     - 200 ps from the read register
     - 770 ps
   * - ``opnd_*`` (in)
     - 250 ps to the collector register
     - 720 ps
   * - ``res_*`` (out)
     - 200 ps from the result register
     - 770 ps
   * - ``ring_in_*``, ``ring_out_*``
     - 40% of the ring period
     - 20% of the ring period, since the ring hops from one partition's
       pins to the next one's
   * - ``core_rst_n``, ``ring_rst_n``, ``scan_*``
     - half the period of their clock
     - the rest, less a fifth outside the top

The top also delivers every ``bank_*`` and ``opnd_*`` input at least 40 ps
after the launching clock edge at the fast corner. The partition's hold
padding into the bank macros then fits inside its 300 ps, and any further
padding is the top's.

A path from one partition's read register to another partition's collector
has 1000 - 200 - 250 - 30 = 520 ps at the top. The physical plan shares that
out between skew, derate, wire and the read crossbar.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two scatter elements name one destination element
     - one of the two values is kept; which one is free
   * - Gather or scatter with ``vd`` equal to ``vs1`` or ``vs2``
     - completes with status 2 at issue and writes nothing
   * - Load beats and element writes to one register
     - never meet: the scoreboard holds the younger micro-op until the older
       completes
   * - Mask load into an index register that an older micro-op reads
     - held until the older micro-op completes
   * - Listed micro-op after a mask load into its index register
     - held until the mask load completes, so it sees the new list
   * - Read and write of one bank word on one edge
     - never meet: the arbiter refuses the read for that cycle
   * - In-place operation (``vd`` equal to a source)
     - each element reads its sources before its own result is written, and
       elements never read another element's result
   * - Two completions in one cycle
     - both are kept in the completion FIFO and leave one a cycle
   * - Ring write during a core reset
     - the ring register takes the value at once; the core copy loads it
       after the reset ends
   * - Status read during a core reset
     - the frame is held until the core leaves reset; it returns the snapshot
       taken after the reset, or one taken before the reset began when the
       core had already acknowledged the request
   * - Ring reset during a handshake
     - the request is dropped and never served; the core copies keep their
       values until the handshake after the ring reset, which loads the reset
       values
   * - Micro-op, mask or load beat offered during a core reset
     - not accepted (ready is low)
