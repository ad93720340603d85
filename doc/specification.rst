Lampang-VEC specification
=========================

Lampang-VEC is the compressed-index vector execution cluster of a 64-core
sparse-computing processor. It executes decoded vector micro-ops on 32 vector
registers of 128 elements of 32 bits (FP32 or INT32). Element-wise operations
touch only the elements listed in one of 16 index registers, which are built
from 128-bit masks by the index compressor. The design is in ASAP7 and runs at
1.0 GHz at the slow corner (SS, 0.63 V, 100 C).

The design has two levels. The top ``lampang_vec`` holds the micro-op queue,
the issue logic, the index compressor and index SRAMs, the bank-conflict
arbiter, the crossbars, the load-store beat logic and the ring master. The
partition ``vec_part`` holds two lanes, their operand collectors, four
register banks and a ring node. It is hardened once and placed four times.

This document is the specification from which the RTL, the reference model
and the testbench are written. What is seen at the ports is given in the
interface specification, and the floorplan and clocking are derived in the
physical plan.

Sizes
-----

The shared sizes are in package ``vec_pkg``. The partition is instantiated
without parameter overrides.

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``LANES``
     - 8
     - lanes in the cluster, two in each partition
   * - ``BANKS``
     - 16
     - register banks, four in each partition
   * - ``COLLECTOR_DEPTH``
     - 3
     - operand collector entries per lane (2 to 8 are allowed, and 2 misses the throughput target)
   * - ``SLOTS``
     - 8
     - micro-ops in flight (issued and not yet completed)
   * - ``QUEUE_DEPTH``
     - 8
     - element requests queued per lane
   * - ``LANE_LATENCY``
     - 4
     - cycles from an element's issue in the lane to its result register,
       for both the FMA and the ALU

Vector registers and banks
--------------------------

Element ``e`` of vector register ``r`` is held in bank
``((e mod 64) + r) mod 16``, at word ``4*r + ((e mod 64) div 16)``, in bits
31:0 of the word for ``e < 64`` and bits 63:32 otherwise. Consecutive
elements are therefore in consecutive banks, and a dense beat of eight
elements touches eight different banks. Banks ``4k`` to ``4k+3`` are in
partition ``k``, with partition 0 at ``u_part_nw``, 1 at ``u_part_ne``, 2 at
``u_part_sw`` and 3 at ``u_part_se``. Inside a partition, bank ``4k+j`` is its
local bank ``j``.

Each bank is one ``fakeregfile_128x64`` macro (128 words of 64 bits, one read
port and one write port, both on ``core_clk``). An element write uses the
macro's bit mask, so the other half of the word is kept. The macro's
contents are not reset.

A read and a write of the same word of one bank never meet on one clock edge,
because the arbiter refuses such a read (see Arbitration). The behaviour of
the macro in that case is undefined, and the project's macro model returns
unknown data on the read port.

Index registers
---------------

An index register lists up to 128 element numbers in ascending order. It is
held as up to 16 index words of 64 bits. An index word holds eight 7-bit
element numbers in bits 55:0 (slot ``i`` in bits ``7i+6:7i``) and a valid bit
for each slot in bits 63:56 (slot ``i`` at bit ``56+i``). Every word but the
last of a register has all eight slots valid, and the valid slots of the last
word are the lowest ones.

Index register ``k`` occupies words ``16*(k mod 8)`` to ``16*(k mod 8)+15`` of
index SRAM ``k div 8``. The two index SRAMs are ``fakeregfile_128x64`` macros
at the top. A count array of 16 registers of 8 bits holds the number of listed
elements of each index register (0 to 128). A core reset sets every count to
0, so a listed operation after a core reset has no elements until a mask is
loaded again.

Micro-ops
---------

A micro-op arrives on ``sq_uop_data`` with its handshake, and ``sq_scalar`` is
sampled on the same edge.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - ``class``
     - 0 floating point, 1 integer, 2 gather, 3 scatter, 4 load, 5 store,
       6 mask load, 7 illegal
   * - 6:3
     - ``func``
     - operation within the class
   * - 11:7
     - ``vd``
     - destination register
   * - 16:12
     - ``vs1``
     - first source register (operand a)
   * - 21:17
     - ``vs2``
     - second source register (operand b)
   * - 26:22
     - ``vs3``
     - third source register (operand c)
   * - 30:27
     - ``xi``
     - index register
   * - 31
     - ``listed``
     - 1 to process the elements listed in ``xi``, 0 for all 128 elements
   * - 32
     - ``scalar``
     - 1 to take operand b from ``sq_scalar`` in place of ``vs2``
   * - 46:33
     - ``tag``
     - returned with the completion; the cluster places no rule on tags
   * - 63:47
     - reserved
     - must be 0

Floating-point operations compute a fused multiply-add in IEEE 754 binary32
with round to nearest even. Subnormal inputs and results are kept. Every NaN
result is the canonical quiet NaN ``0x7FC00000``. No exception flags are kept.

.. list-table::
   :header-rows: 1

   * - ``func``
     - Name
     - Result
     - Sources
   * - 0
     - ``fmadd``
     - a*b + c
     - vs1, vs2, vs3
   * - 1
     - ``fmsub``
     - a*b - c
     - vs1, vs2, vs3
   * - 2
     - ``fnmsub``
     - -(a*b) + c
     - vs1, vs2, vs3
   * - 3
     - ``fnmadd``
     - -(a*b) - c
     - vs1, vs2, vs3
   * - 4
     - ``fadd``
     - a + b, computed as a*1.0 + b
     - vs1, vs2
   * - 5
     - ``fsub``
     - a - b, computed as a*1.0 - b
     - vs1, vs2
   * - 6
     - ``fmul``
     - a*b, computed as a*b + (-0.0)
     - vs1, vs2

Integer operations work on 32-bit two's complement values. Shifts use bits
4:0 of operand b.

.. list-table::
   :header-rows: 1

   * - ``func``
     - Name
     - Result
   * - 0
     - ``add``
     - a + b
   * - 1
     - ``sub``
     - a - b
   * - 2
     - ``and``
     - a AND b
   * - 3
     - ``or``
     - a OR b
   * - 4
     - ``xor``
     - a XOR b
   * - 5
     - ``sll``
     - a shifted left by b
   * - 6
     - ``srl``
     - a shifted right by b, zeros in
   * - 7
     - ``sra``
     - a shifted right by b, sign in
   * - 8
     - ``min``
     - signed minimum
   * - 9
     - ``max``
     - signed maximum
   * - 10
     - ``minu``
     - unsigned minimum
   * - 11
     - ``maxu``
     - unsigned maximum
   * - 12
     - ``slt``
     - 1 if a < b signed, else 0
   * - 13
     - ``sltu``
     - 1 if a < b unsigned, else 0
   * - 14
     - ``mov``
     - a (one source, vs1)

The other classes ignore ``func``, ``vs3`` and ``scalar``.

.. list-table::
   :header-rows: 1

   * - Class
     - Operation
   * - gather
     - ``vd[e] = vs1[vs2[e] mod 128]`` for each processed ``e``
   * - scatter
     - ``vd[vs2[e] mod 128] = vs1[e]`` for each processed ``e``
   * - load
     - the load-store unit writes all 128 elements of ``vd`` in 16 beats
   * - store
     - all 128 elements of ``vs1`` are sent to the load-store unit in 16 beats
   * - mask load
     - the next mask from the mask port is compressed into index register
       ``xi``, and its count is set

Load, store and mask load ignore ``listed``. Where two processed elements of
a scatter name one destination element, one of the two values is kept, and
which one is free. Elements of ``vd`` that a gather or scatter does not
write keep their values.

A micro-op completes with a status.

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 0
     - done
   * - 1
     - illegal: class 7, a ``func`` not listed above, or a reserved bit set.
       Nothing is written.
   * - 2
     - overlap: a gather or scatter whose ``vd`` equals ``vs1`` or ``vs2``.
       Nothing is written.

An illegal micro-op takes no mask and no beat, and status 1 wins over
status 2.

A completion is sent on ``sq_cpl_data`` with the micro-op's tag in bits 13:0
and the status in bits 15:14. Completions may come out of order. A micro-op
that processes no element (a listed operation whose index register has a
count of 0) completes at issue. A micro-op with status 1 or 2 also completes
at issue, after the scoreboard has released the registers it names. Which
older micro-ops a status-1 micro-op waits for is free.
Completions have no ready, so a finished micro-op keeps its slot until its
completion is sent. Finished slots are sent one a cycle in rotating order, so
the slots serve as a completion FIFO of ``SLOTS`` entries.

Issue and ordering
------------------

Micro-ops enter an 8-entry queue and issue in order, at most one per cycle,
into one of ``SLOTS`` in-flight slots. A micro-op is in flight from issue to
the cycle its completion enters the completion FIFO. A scoreboard holds the
micro-op at the head of the queue while any of these holds for an older
micro-op in flight:

- it writes a vector register that the new micro-op reads or writes;
- it reads a vector register that the new micro-op writes;
- it writes the index register that the new micro-op reads (``listed``
  operations);
- it reads the index register that a new mask load writes.

A mask load therefore never overwrites an index register that an older
micro-op still reads, and an LSU beat and element writes never meet on one
register. A chain of dependent micro-ops runs at about three elements per
cycle, because the scoreboard works per register. The throughput targets are
for independent micro-ops.

An element-wise micro-op (classes 0 to 3) reads its index register one word a
cycle, or generates the words of elements 0 to 127 when not listed. Slot ``i``
of each word goes to the request queue of lane ``i``. The micro-op completes
when its last element is written to its bank, or, for a store, when the last
beat has been sent.

Mask loads
----------

A mask load waits at the head of the queue until a mask is held from the mask
port. The mask port holds one mask, and is ready while that holder is empty.
Bit ``e`` of the mask lists element ``e``. The compressor examines 32 mask
bits a cycle and writes at most one index word a cycle, so a full mask takes
17 cycles, an empty mask 1, and a random mask with half its bits set about
9.5. The compressor writes the count with the last word, and the mask load
then completes. Mask loads issue at most every second cycle, because the port
takes the next mask in the cycle after the holder empties.

Element pipeline
----------------

Each lane has two operand ports. A processed element needs one to three
operands. The arbiter grants the reads of operands from the banks, and the
timing from then on is fixed. In the table, edge E(t) ends cycle t.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - g
     - the arbiter grants a read; the grant is registered at E(g)
   * - g+1
     - the registered grant drives the partition's bank read pins; the macro
       samples them at E(g+1)
   * - g+2
     - macro read, element select, partition read register at E(g+2)
   * - g+3
     - read register, top wire, read crossbar, top wire; the operand is
       written into its collector entry at E(g+3)
   * - g+4 to g+7
     - when the grant completed the element's operands, the lane issues the
       element in g+4 and its result register is loaded at E(g+7)
   * - g+8
     - result crosses to the top result register, loaded at E(g+8)
   * - g+9
     - write crossbar; bank write register at the top loaded at E(g+9)
   * - g+10
     - the registered write drives the partition's bank write pins; the
       macro writes at E(g+10)

The integer ALU has two stages and its result is delayed by two more, so
that both units deliver results ``LANE_LATENCY`` cycles after issue. Every
completing grant therefore fixes the cycle in which its result is written,
and all writes are reserved exactly 10 cycles ahead.

Operand collector
-----------------

A collector entry holds operands a, b and c, the element's operation and its
result tag. The top sends, with each operand, one-hot enables of the entry
and operand slot, the operation and the tag, and a flag that marks the
grant that completes the element. The lane issues that entry in the next
cycle, so issue follows from the grants alone. The top keeps a copy of
each collector. In the copy an entry is taken at the element's first grant
and freed one cycle after its completing grant. Both events lead the real
collector by the same three cycles, so the copy never shows a free entry
that is still in use, and no credit or free signal crosses the partition
boundary.

Three entries are all that the arbiter can fill. X and Y are always drawn
from the lane's two oldest elements or from its address unit, so only those
two elements can be partly collected. An address-unit read takes its entry
with the grant that completes it, and every entry is free again in the
cycle after its completing grant. ``COLLECTOR_DEPTH`` is therefore 3. A
deeper collector changes no grant, and its further entries would never be
used.

Arbitration
-----------

The arbiter grants operand reads once a cycle from registered state alone,
and its grants are registered at the end of the cycle. The request queue
holds ``QUEUE_DEPTH`` element groups as rows in age order, and the gather
address unit holds up to four index elements for each lane.

Each lane offers at most two reads a cycle, and at most one of them
completes an element. The first offer (X) is the oldest waiting entry of the
lane's address unit, which is a single completing read. When the address
unit has no waiting entry, X is the lane's oldest element with reads left,
and it offers its two lowest remaining operands. When both are in one bank,
only the lower one is offered. X completes its element when it offers every
read the element has left. The second offer (Y) is made only while X offers
at most one read. Y is the lowest remaining operand of the lane's next
element, or of its oldest element when X comes from the address unit. Y is
not offered when it would complete that element. A scalar operand needs no
bank and is granted with its offer.

A read that takes a collector entry (an element's first read, and every
address-unit read) is offered only while the collector copy has a free entry
for it, and two free entries are needed when X and Y both take one. An index
read is offered only while the address unit has a free entry for it. A read
of an in-place operand is not offered while its bank has an in-place write
on the edge that samples the read, so a read and a write of one word never
meet.

Lanes are ordered by the age of the row that their X comes from.
Address-unit offers count as oldest, and ties go to the lower lane.

.. list-table::
   :header-rows: 1

   * - Resource
     - Taken first by
     - Then by
   * - bank read
     - the store beat due this cycle (eight banks)
     - the oldest lane that offers a read in the bank, X before Y
   * - write slot 10 cycles ahead
     - the load beat reserving this cycle (eight banks)
     - the oldest lane whose X completes into the bank

Every read that wins its bank is granted, except in one case. When X
completes and wins all its reads but not its write slot, its last read is
dropped, so that the element keeps an operand for a later cycle, and the
bank of the dropped read stays idle in that cycle. When X wins all its reads
and its write slot, the element completes and the slot is reserved. A lane
therefore receives at most two operands and at most one completing grant a
cycle, and every bank is read at most once. X's first read is sent on the
lane's operand port 0, and X's second read or Y on port 1.

The lane's result slot needs no check, because each lane has at most one
completing grant a cycle and every result has the same latency.

This single-round arbiter closes its loop in one cycle but reaches about
5.3 listed elements a cycle on two-source operations in the cycle model, below
the 6.0 and the model's 6.5 of "Throughput". Organisations with more rounds reach 6.3
to 6.6 but are two to five cycles deep.

Gather and scatter
------------------

A gather reads ``vs2[e]`` with an ordinary grant. The read crossbar steers
that element to the gather address unit at the top, which holds it, computes
the bank and word of ``vs1[vs2[e] mod 128]`` and posts a second request for
the lane. That second read is the element's only operand, so it is both the
first and the completing grant, and the collector entry is taken then. The
lane passes the operand through (``mov``) to ``vd[e]``.

A scatter reads ``vs2[e]`` first in the same way. Only once the address unit
holds the destination element ``vs2[e] mod 128`` does it request ``vs1[e]``,
and that completing grant reserves the write slot at the destination bank of
``vd[vs2[e] mod 128]``.

Without contention, a gather's first element is in its collector entry 10
cycles after the micro-op is accepted. The issue unit hands the first group
over at E(2). The arbiter grants ``vs2[e]`` in cycle 3, the index element
reaches the address unit at E(6), the source read is granted in cycle 7, and
the source element is written into its collector entry at E(10). The element
is written to its bank at E(17), and the completion of a one-element gather
is sampled on ``sq_cpl_valid`` at E(21), when it meets no other traffic.

Load-store beats
----------------

The data ports carry 16 beats of eight elements in ascending element order.
Beat ``j`` of a register holds elements ``8j`` to ``8j+7``, element ``8j+i``
in bits ``32i+31:32i``. Load and store micro-ops take the beats in issue
order. The load port is ready only while an issued load has beats to
receive and the beat buffer has room. A store sends its beats as they are
read, and holds them while ``ls_st_ready`` is low.

Results and completions
-----------------------

Each written element is counted against its micro-op's slot. When all of a
micro-op's elements are written, its completion enters the completion FIFO,
and the slot is freed. Without other finished slots waiting, the completion
is sampled on ``sq_cpl_valid`` four cycles after the macro writes the last
element. A load completes when its 16th beat is written, a
store when its 16th beat is accepted by the load-store unit.

Configuration ring
------------------

Configuration travels on an 8-bit ring on ``ring_clk``, which is
asynchronous to ``core_clk``. The ring enters on ``ring_in_*``, passes the
ring master at the top (node 0) and the nodes of ``u_part_nw`` (1),
``u_part_ne`` (2), ``u_part_se`` (3) and ``u_part_sw`` (4), and leaves on
``ring_out_*``. A frame is two bytes with ``valid`` high, a header and a data
byte, with any number of idle cycles between them.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 7:5
     - ``hop``: nodes to pass before the addressed one
   * - 4
     - ``write``: 1 for a write, 0 for a read
   * - 3
     - ``done``: set by the node that served the frame
   * - 2:0
     - ``register``

A node that receives a header with ``done`` clear and ``hop`` zero serves the
frame. Otherwise it forwards the frame, with ``hop`` decreased by one when it
is not zero. A write sets the ring register and forwards the frame with
``done`` set. A read replaces the data byte with the register's value and
forwards the frame with ``done`` set. A node sends a frame's data byte, or
the value that replaces it, only after that byte has arrived. A frame that
no node serves leaves the ring with ``done`` clear. The sender keeps one frame on the ring at a time,
and sends the next after the previous one has left on ``ring_out``.

.. list-table::
   :header-rows: 1

   * - Node
     - Register
     - Name
     - Access
     - Reset
     - Meaning
   * - 0 (top)
     - 0
     - ``CTRL``
     - read, write
     - 0
     - bit 0 ``hold``: while its core copy is set, ``sq_uop_ready`` is low;
       a core reset clears the copy until the reload, so micro-ops can be
       accepted in between; bits 7:1 read 0
   * - 0 (top)
     - 1 to 4
     - ``STAT0`` to ``STAT3``
     - read
     - 0
     - bytes 0 to 3 of the count of completed micro-ops
   * - 1 to 4
     - 0
     - ``CTRL``
     - read, write
     - 0
     - bits 0 and 1 keep the clocks of lane 0 and lane 1 on while set;
       bits 7:2 read 0
   * - 1 to 4
     - 1 to 4
     - ``STAT0`` to ``STAT3``
     - read
     - 0
     - bytes 0 to 3 of the count of elements issued by the partition's lanes

Registers 5 to 7 read 0 and ignore writes. A write to a status register is
ignored. The 32-bit counts wrap, and a core reset clears them. The top's
count includes every completion, whatever its status. A completion is counted
in the cycle it is sent on ``sq_cpl_valid``. A partition's count
includes every element that its lanes issue, gathers and scatters too.

The ring registers are the master copy of the configuration. After a write,
the node carries the value into the core domain with a four-phase handshake:
the ring side raises a request, the core side loads its copies and raises an
acknowledge, and both fall in turn. The value stays held in the ring domain
from the request until the acknowledge falls. A write that arrives during a
handshake is carried by the next one. The core copy takes a written value
within one ring cycle and four core cycles of the ring edge that takes the
data byte when no handshake is running, and within eight ring cycles and
twelve core cycles when the write meets one. A read of ``STAT0`` raises the
same request, the core side loads a snapshot of the count, and the node
returns byte 0 once the acknowledge arrives. A ``STAT0`` read that arrives
during a handshake waits for one of its own, so its snapshot is taken after
the read arrives. Reads of ``STAT1`` to ``STAT3`` return the other bytes of
the last ``STAT0`` snapshot, which a core reset keeps and a ring reset
clears, without a handshake.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and synchronous to their own
clocks. Either can be asserted alone. A core reset or a ring reset that a
single edge of its clock samples low has its full effect.

A core reset empties the micro-op queue, the mask holder, the slots, the
request queues, the collectors, the beat buffers and the completion FIFO,
clears the count array and the status counts, and returns the core copies of the configuration to
their reset values. Micro-ops in flight are lost without completion, and
writes in flight may or may not reach the banks. Vector and index registers
keep their contents otherwise. From the first edge that samples ``core_rst_n`` low to the last,
``sq_uop_ready``, ``sq_mask_ready``, ``ls_ld_ready``, ``sq_cpl_valid`` and
``ls_st_valid`` are low, and no transfer takes place. These outputs are
therefore gated by the reset itself. After the reset ends,
each ring node's core side serves a request that is still high, and the ring
side starts one more handshake, so the core copies reload once from the ring
registers.

A ring reset returns the ring registers to their reset values and drops a
frame on the ring. ``ring_out_valid`` is low from the second ring edge of the
reset to its end. The core side loads nothing during a ring reset, so the
core copies keep their values, or their reset values after a core reset, and
a request raised before the ring reset is never served. After the reset
ends, the core copies follow the reset values through one handshake.

At power-up, ``ring_rst_n`` must be asserted no later than ``core_rst_n`` is
released and held low for at least one ``ring_clk`` cycle. The order in which
the two resets end is free.

The micro-op and mask ports accept a transfer at the first edge that samples
their reset high again, and the ring accepts a frame in the first ring cycle
after the ring reset ends. The load port accepts the beats of a load
micro-op issued after the reset, and is not ready before one is issued.

Throughput
----------

The cluster must sustain at least 6 listed elements a cycle on independent
two-source element-wise micro-ops with random masks of 50% density, and at
least 4 on gathers with random indices. The testbench's ``workload`` run
measures both as listed elements per 1,000 cycles
(``ew_elems_per_kcycle`` at least 6,000, ``gather_elems_per_kcycle`` at least
4,000). The cycle model of the dispatch must show at least 6.5 and 4.5 at the
chosen collector depth, 0.5 above the sustained figures, so that the built
design keeps a margin over them. A chain of dependent micro-ops runs slower
(see "Issue and ordering").

RTL freeze
----------

The RTL is frozen at commit ``62c4cf4``. Both levels reach 100% of lines and
branches over the testbench's runs. A later change to the RTL needs a reason
from a sign-off report, a review finding or a failing test.
