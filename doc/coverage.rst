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

The bench's loads-last, ring-gap, near-cancellation, rounding-alignment,
full-cancellation, snapshot-clearing, mask-load overtaking and repeated
hold-reload cases were written against surviving mutants and reach no new
line or branch.

Mutants
-------

The partition is mutated in place as ``u_part_nw`` and judged at the top's
ports only. The partition survivors below change a partition output that the
top never uses, so no test at the top's ports can catch them.

.. list-table::
   :header-rows: 1

   * - Mutated logic
     - Why the top's ports cannot show it
   * - collector entries 3 to 7 (operand writes)
     - The arbiter serves at most two partly collected elements a lane (those
       of X and Y), and an address-unit read takes and frees its entry in the
       same cycle, so the collector copy hands out entries 0 to 2 only. A
       probe over all twelve runs saw no other entry.
   * - collector issue select when only port 1 completes
     - The top raises ``opnd_last`` on both ports when X's two reads complete
       an element, and Y never completes one, so the completing operand never
       arrives on port 1 alone.
   * - bank read register in a cycle without a read
     - The read crossbar and the store beat capture take ``bank_rd_data`` only
       in the cycle after they enabled that bank's read.
   * - leading zeros of the lowest sum block with a carry-in of 0
     - That count is used only for a positive sum whose forward carry-in is 0,
       that is an addition or a subtraction with the addend partly below the
       frame. The product's leading one is then at bit 32 or above.
   * - lane clock force in the clock gate enable
     - The gate closes only while the lane holds no element, and the top
       takes results only with ``res_valid``.
   * - loaded synchronizer of the ring node held low
     - The ring side then starts a handshake whenever it is idle, which
       delays frames by a handshake and reloads the core copies with
       unchanged values. No ring latency is specified.

Three survivors of the top's own draw are of the same kinds. An operation bit
read from a partition's collector entry above 2, and a lane clock gate held
open, change nothing at the ports for the reasons in the table. In the
collector copy, an entry above 2 whose busy bit is cleared in every cycle is
never handed out, because the lowest free entry is always taken and entries 0
to 2 are enough.
