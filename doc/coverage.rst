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
     - 100% (1,463 of 1,463)
     - 100% (535 of 535)
     - whole sign-off of the top, tree of commit 8ca693d, and its design,
       bench, coverage and mutant checks again on 4a8db5e and, in
       ``make ci``, on 26a6775
   * - ``vec_part``
     - 100% (392 of 392)
     - 100% (172 of 172)
     - whole sign-off of the partition, tree of commit 8ca693d

The check leaves out one point in constant functions or in code that
constants switch off, at each level. The reset branch of ``vec_sync`` is such
code, because every instance ties its reset high so that each side of the
ring handshake keeps the other side's level through a reset.

The bench's loads-last, ring-gap, near-cancellation, rounding-alignment,
full-cancellation, snapshot-clearing, mask-load overtaking and repeated
hold-reload cases were written against surviving mutants and reach no new
line or branch. So were three cases written against a second draw of the
partition's mutants (sign-off's ``--seed 2``): a status read held across a
core reset (``ring_reset``), negative fused sums that start just below the
top of the second adder block (``fp``), and a third collector entry filled
from port 1 (``gather_scatter``), and the two ``fp`` cases written against
the fourth and fifth draws (repeated inexact cancellations, and additions
whose carry runs through a long run of ones), the repeated third-entry
case of ``gather_scatter``, and the cases written against the sixth to
ninth draws (scalars from every micro-op queue entry in ``int``, a CTRL
handshake after a status read in ``ring``, a held list in ``mask``, and a
load behind an FMA that reads its register in ``hazards``), and the
status read dropped by a second ring reset in ``ring_reset`` and the
rounds of gathers beside FMAs that end ``gather_scatter`` (section
"Throughput floor and a dropped status read"), and the late data bytes of
``ring`` (section "Reset orders and late data bytes").

Mutants
-------

The partition is mutated in place as ``u_part_nw`` and judged at the top's
ports only. The partition survivors of the sign-off draw and of a second
draw (``--seed 2``) fall into the classes below, none of which the top's
ports can show.

.. list-table::
   :header-rows: 1

   * - Mutated logic
     - Why the top's ports cannot show it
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
   * - loaded synchronizer of the ring node held low, or the start of a
       handshake forced whenever the ring side is idle
     - The ring side then runs handshakes back to back. Each reloads the
       core copy of CTRL with the unchanged ring register, and a write or a
       status read that arrives during one is carried by the next, so frames
       are delayed by at most one handshake. No ring latency is specified.
   * - core copy of CTRL not reloaded (a CTRL write that starts no
       handshake, or a held copy that never loads)
     - CTRL only forces the lane clocks on, which changes no result and no
       port timing. The ring register itself, which the ring reads back, is
       written as before.
   * - operand c written again by a later port-1 write to its entry
     - No port-1 write reaches an entry after its element's operand c. X
       offers c only once at most two operands are left, Y never offers a
       read that completes the element, and the last read then goes out as
       X's single read on port 0. A probe over the twelve runs, kept outside the repository, counted
       27,975 port-1 writes into one entry, none after its element's c.

At collector depth 8, three survivors of the top's own draw were of the
same kinds. An operation bit
read from a partition's collector entry above 2, and a lane clock gate held
open, change nothing at the ports for the reasons in the table. In the
collector copy, an entry above 2 whose busy bit is cleared in every cycle is
never handed out, because the lowest free entry is always taken and entries 0
to 2 are enough.

A second draw of the top's mutants (``--seed 2``) on the depth-3 design left
five survivors and scored 83.3%, below the 85% limit. One made the micro-op
queue skip its bypass, so a micro-op accepted into an empty queue reached
the head a cycle later. The testbench now holds a one-element gather without
contention to its specified completion at E(21) (``workload``), which
catches it. Two others are of the kinds in the table above (a ring node
that starts handshakes back to back, a lane clock gate held open). The last
two change nothing at the ports:

.. list-table::
   :header-rows: 1

   * - Mutated logic
     - Why the top's ports cannot show it
   * - the high-half bit of a bank write, gathered from earlier sources when
       a load beat meets the bank
     - Write slots are reserved ten cycles ahead, and a load beat takes its
       banks before any lane, so no other source meets a bank that a beat
       writes and the gathered value is always 0 there.
   * - the scalar flag of one lane's port-1 read inverted in the bank
       requests
     - That lane never asks for a bank on port 1, so X's second read goes
       out on port 0 a cycle later and Y waits, and a scalar read on port 1
       idles the bank it names. Results, their order and the completions are
       unchanged, and the workload's figures moved by less than 0.2% (3,496
       to 3,500 gather elements per 1,000 cycles), since no throughput figure
       is specified that tightly.

Two survivors of that draw's control set could be shown at the ports, and
the testbench now catches both:

.. list-table::
   :header-rows: 1

   * - Mutated logic
     - Case that catches it
   * - bit 21 of the count of completed micro-ops read inverted, so that
       the count seen by the ring master is wrong in every other core cycle
     - ``ring``: 24 snapshots of node 0's count (``STAT0``, then ``STAT2``)
       100 core cycles apart, which the ring clock's drift spreads over odd
       and even core cycles
   * - the store-beat unit's in-flight read flags without their core reset
     - ``core_reset``: one- and two-cycle core resets while a store reads its
       beats, with and without back-pressure, each followed by a store whose
       beats must be its own

A third draw (``--seed 3``) on the same design scored 90% and 95% at the
partition and 86.7% and 85% at the top. Four of the top's survivors could
be shown at the ports, and the testbench now catches each of them:

.. list-table::
   :header-rows: 1

   * - Mutated logic
     - Case that catches it
   * - one copy of the scoreboard's check of a third source (``vs3``)
       against an older destination
     - ``hazards``: an FMA reads ``vs3`` from a listed FADD still in flight,
       with the writer in each of the eight slots and a new scalar in each
       phase
   * - an illegal mask load that starts the compressor
     - ``mask``: an illegal mask load followed by a legal one whose mask is
       already offered
   * - one slot never handed out by the load-beat table, and one slot
       never free at issue
     - ``lsu``: seven loads wait for their beats while an eighth micro-op
       must issue and complete
   * - a lane valid bit without its reset
     - ``core_reset``: one-cycle core resets while an FMA is in the lanes,
       each followed by a micro-op in the first cycle after it

The other survivors of the third draw change nothing that the ports show.
At the partition they are of the kinds in the first table (the bank read
register in a cycle without a read, the collector select when only port 1
completes, and twice a CTRL write that starts no handshake). At the top, a
held copy of CTRL that never loads is of those kinds too. The count array's
reset is never read, because a core reset also clears each register's
non-empty flag, a listed micro-op on an empty register completes at issue,
and the next mask load writes count and flag together. The stuck bit in a
collector's operand read is the value gathered from lower entries, which is
0 whenever a single entry is selected, and the top always selects one.

The sign-off draw of the top on the depth-3 design left one survivor of the
whole draw and four of the control draw before the last case was added.
One of them could be shown at the ports. It wrote operand port 0's data
into operand a of a lane's third collector entry in every cycle. The
``gather_scatter`` run now holds an FMA element in that entry with its
operand a landed on port 1 well before its last operand arrives on port 0,
and fails with the mutant on. The others change nothing at the ports:

.. list-table::
   :header-rows: 1

   * - Mutated logic
     - Why the top's ports cannot show it
   * - a lane clock gate held open, and the loaded synchronizer of a ring
       node held low
     - Of the kinds in the first table.
   * - a partition's status snapshot loaded in every core cycle except the
       one that serves the request
     - The ring side copies the snapshot when the handshake finishes, so a
       ``STAT0`` read returns the count of a slightly later cycle, still
       between the header's arrival and the data byte's departure. No ring
       or handshake latency is specified, and ``STAT1`` to ``STAT3`` come
       from the same copy. The snapshot then changes while the ring side
       may sample it, which only a gate-level or silicon view of the
       crossing could show.
   * - the ring master's flag of a held frame's data byte cleared by every
       header, not only by the header of a held read
     - The flag is read only while a frame is held, and the header that
       holds a frame clears it. The sender keeps one frame on the ring at a
       time, so no other header arrives while a frame is held.

A fourth and a fifth draw (``--seed 4`` and ``--seed 5``) on the tree of
``7713583`` passed at the top (100% and 100%, 90% and 85%) and at the
partition's fourth draw (96.7% and 80%), and failed the partition's fifth
(83.3%, 25 of 30, against 85%). Two of the partition's survivors could be
shown at the ports, and the ``fp`` run now catches both:

.. list-table::
   :header-rows: 1

   * - Mutated logic
     - Case that catches it
   * - the leading-ones count of the sixth adder block, for a carry into
       it, misreading its third bit (fifth draw)
     - The inexact cancellations are repeated twelve more times, so that
       each lane meets every cancellation depth in both signs thirteen
       times. The carry into a block depends on how the multiplier's
       carry-save rows split the sum, so one sample a lane and depth left
       this count untried in lane 0.
   * - the leading-zeros count of the second adder block, for a carry into
       it, ignoring its bits 5 and 4 (fourth draw)
     - Additions whose carry runs through 19 to 23 low ones of the larger
       operand, at every alignment from 0 to 31 in each lane and in both
       operand orders. Only such a carry reaches the second block of an
       addition while the sum's leading one stays in it.

With both cases and the third below (tree of ``1fe5cb3``) the partition's
fourth and fifth draws score 100% and 85%, and 86.7% and 85%, the top's
fifth 93.3% and 85%, and the second and third draws of both levels and the
top's fourth are unchanged. The cases were checked first on the FMA unit
testbench with copies of the two mutants, outside the repository. The
partition's other survivors of these draws change nothing at the ports:

.. list-table::
   :header-rows: 1

   * - Mutated logic
     - Why the top's ports cannot show it
   * - the leading-ones count of the lowest adder block for a carry-in of
       0, its lower bit forced
     - The count changes only when both bits of that block are 0, and it
       is read only when every higher block is empty, that is for a
       magnitude of 0. A negative sum has a magnitude of at least 1: the
       addend then lies above the product with no bits below the frame,
       so the forward carry-in is 1 and the magnitude is the addend less
       the product. The FMA unit testbench found no difference with a copy
       of this mutant on 95,000 vectors.
   * - the adder's top carry for a carry-in of 0 forced to 1 when the
       upper three block groups do not generate one
     - That carry decides the sign only of a subtraction whose addend has
       bits below the frame. The addend is then below the product, so the
       difference is positive and the true carry is 1 already. The same
       95,000 vectors found no difference with a copy of this mutant.
   * - bit 2 of the operation that port 1 writes into collector entry 1
     - Port 1 writes an element's last operand only in the cycle in which
       port 0 writes into the same entry (X's two reads complete it). An
       element reaches entry 1 only when entry 0 holds another, which
       makes it Y, and Y's first read leaves a two-source element one read
       for X's single read on port 0. Only three-source operations, whose
       operation codes have bit 2 clear, complete in entry 1 from port 1.
       A probe over the twelve runs, kept outside the repository, counted
       406 port-1 writes into entry 1 of lane 0 of ``u_part_nw`` in a
       cycle that completed the element, all of them for the four fused
       multiply-adds and none with bit 2 set. The argument above is
       reasoned from the dispatch's rules, not proved.
   * - a CTRL write frame that marks CTRL written in every ring cycle of
       the frame
     - Of the kinds in the first table: the ring side starts handshakes
       back to back until the next header, each loading the core copy with
       the ring register.

One survivor of the top's fifth draw could be shown at the ports, and the
``gather_scatter`` run now catches it:

.. list-table::
   :header-rows: 1

   * - Mutated logic
     - Case that catches it
   * - lane 4's second free collector entry computed with entry 2's busy
       bit inverted
     - The second free entry is entry 2 only when an address-unit read and
       a new Y cell both need an entry while entry 1 is busy and entry 0
       free, and the mutant then gives Y entry 0 beside the address-unit
       read. The twelve runs granted such a read three times, in lanes 0,
       1 and 2 only. The run's third-entry case is now repeated 96 times
       with random index banks and a random set of lanes in its second
       gather, which a probe outside the repository saw grant such a read
       in every lane (lane 7 once). With the mutant the micro-ops never
       complete and the phase watchdog fails the run.

The other two were studied less far:

.. list-table::
   :header-rows: 1

   * - Mutated logic
     - What is known
   * - lane 6's age key set to that of an address-unit head whenever it
       has an X cell
     - Lane 6 then wins contested banks and write slots ahead of older
       lanes. Every run's results are unchanged, and so are the
       workload's figures (5,153 and 3,496 elements per 1,000 cycles,
       3,805 cycles). Whether some order of requests could show it was not
       established.
   * - bit 19 of partition ``u_part_ne``'s count of issued elements stuck
       at 0
     - The count reaches bit 19 after 524,288 elements through one
       partition, far beyond the bench's time limit of 40 seconds for all
       runs. A ``STAT`` read after that many elements would show it.

Sixth to ninth draws
--------------------

Four more draws (``--seed 6`` to ``--seed 9``) were first run on the tree
of ``1fe5cb3`` at both levels (seeds 6 and 7 at the partition, 6 to 9 at
the top). Four survivors of the top's seventh, eighth and ninth draws could
be shown at the ports, and the testbench now catches each of them
(``48486d5`` and ``4dd80de``). Each case was seen to fail with its mutant
on, from a start of zeros and from a random start, and to pass without it:

.. list-table::
   :header-rows: 1

   * - Mutated logic
     - Case that catches it
   * - bit 28 of the scalar read from the micro-op queue's entry 1 forced
       to 1 (seventh draw)
     - ``int``: a dense micro-op holds the head while 28 scalar XOR
       micro-ops queue behind it, seven scalars and their complements
       twice, so that every queue entry delivers every scalar bit as 0 and
       as 1 whatever entry the burst starts in
   * - the ring master's status copy loaded at the end of every handshake,
       not only one that a ``STAT0`` read started (ninth draw)
     - ``ring``: a ``STAT0`` read of every node, then 300 completions and
       320 elements a partition, then a CTRL write to every node, then
       ``STAT1`` and ``STAT2`` reads, which must return the bytes of the
       first snapshot
   * - the head's index-read flag toggled in every cycle that the head
       waits (eighth draw)
     - ``mask``: three dense FMAs hold a listed micro-op's list in the
       element generator while a mask load of its index register waits
       behind it. The listed micro-op first waits at the head for an
       older mask load of that register, whose mask has six densities, so
       that the wait is of both odd and even lengths. With the mutant the
       second mask load issues early and the listed micro-op reads its new
       list, or the run hangs.
   * - one slot's copy of a third source compared against a younger
       destination with its bit 3 forced to 1 (eighth draw)
     - ``hazards``: a load into the register that an older dense FMA
       reads as ``vs3`` (registers 17 and 26), with the FMA in each of the
       eight slots and an empty listed micro-op between them, so that the
       load is checked against the FMA's slot. Load beats take their banks
       ahead of every lane, so a load issued early overwrites elements
       that the FMA has still to read.

The head's index-read flag of the eighth draw keeps no reset. With a
start of zeros the ``mask`` run already failed, but the mutant runs start
from random values, and with the flag at 1 the mutant only adds hazards, so
the case above makes the wait's length vary.

All four draws at both levels on the tree of ``4dd80de``:

.. list-table::
   :header-rows: 1

   * - Draw
     - Partition
     - Top
   * - ``--seed 6``
     - 93.3% and 65% (fails the control bar of 70%)
     - 90% and 95%
   * - ``--seed 7``
     - 93.3% and 85%
     - 96.7% and 80%
   * - ``--seed 8``
     - 93.3% and 75%
     - 93.3% and 85%
   * - ``--seed 9``
     - 96.7% and 80%
     - 93.3% and 95%

The partition's sixth draw failed its control bar on these trees: five
of its seven control survivors lie in the ring node, whose partition CTRL
register only keeps the lane clocks on, and the other two in a lane's
collector. One of the two is caught since ``5c230fb`` (section "Throughput
floor and a dropped status read"), and the draw then meets its bar. The
survivors of these draws not caught above are of the kinds below. None of
them could be shown at the ports:

.. list-table::
   :header-rows: 1

   * - Mutated logic
     - Why the ports do not show it
   * - a partition ring node's CTRL write that starts no handshake, a
       handshake started without a pending value or started back to back,
       a held CTRL loaded in other cycles, a core copy served without a
       request, the loaded synchronizer inverted or held, and bit 1 of
       the core copy of CTRL stuck at 1 (partition draws 6 to 9, top draws
       7 and 9)
     - Of the kinds in the first table: the core copy of a partition's
       CTRL only keeps the lane clocks on, and the ring register that the
       ring reads back is written as before.
   * - a lane clock gate's test enable held or inverted (partition draws
       7 and 9, top draw 9)
     - Of the kinds in the first table: the gate only stays open.
   * - a partition's snapshot loaded in every cycle, while the core is
       in reset, or again while the handshake runs (partition draws 6 to
       9, top draw 6)
     - The snapshot is loaded again when the request is served after the
       reset, and a snapshot taken later in the handshake is of the kind
       in the table of the top's sign-off draw above.
   * - a ring node's held header or data-seen flag loaded or cleared by
       every header (partition draws 6 and 9)
     - The flags are read only while a frame is held, and the sender keeps
       one frame on the ring at a time, so no other header arrives then.
   * - the collector's issue select when only port 1 completes, in either
       of its forms (partition draws 6, 7 and 9)
     - Of the kinds in the first table: the completing operand never
       arrives on port 1 alone.
   * - the operation that port 1 writes into collector entry 2 of lane 1
       dropped (partition draw 6)
     - Every completing grant writes port 0, which carries the operation
       too, in the cycle that completes the element, so the entry's
       operation is written again before it issues.
   * - collector entry 2 of lane 1 in ``u_part_se`` loaded with port 0's
       data into its operand b in every cycle that port 0 writes an
       operand b (top draw 8)
     - It shows only if entry 2 holds an operand b not yet issued while
       port 0 writes an operand b into another entry. A probe outside the
       repository counted no such cycle in the twelve runs, in 19,320
       random rounds of gathers beside FMAs with index banks chosen per
       lane, nor in 1,200 rounds of the third-entry case of
       ``gather_scatter`` with the FMA's sources in other orders. Whether the arbiter can reach that order was not
       established: not settled. An earlier version of this record took
       it for the partition's survivor below.
   * - the order in which finished slots send their completions
       (top draw 6)
     - Completions may come out of order, and which slot a micro-op takes
       is not specified, so the ports cannot tell one order from another.
   * - lane 7's count of free collector entries one too low when two
       are free, lane 3's X allowed only with a free entry although it
       needs none, and lane 3's Y read dropped with X's when X loses its
       write slot (top draws 6 and 7)
     - Each only delays a read; results and the workload's figures are
       unchanged.
   * - lane 6's count of free collector entries taking a busy entry 0 as
       free (top draw 8)
     - The count decides only whether X and Y may both take an entry. A
       probe outside the repository counted every cycle of the
       ``gather_scatter`` and ``random`` runs in which both needed one: at
       least two entries were free in each, so the count never changed an
       offer there. Whether the arbiter can reach that need with one entry
       free was not established.
   * - the head's mask-load flag never loaded (top draw 7)
     - The flag keeps no reset. From a start of zeros the ``mask`` run
       fails with this mutant; from the random start of the mutant runs
       the flag stayed at 1, so every micro-op counted as writing its
       index register, which only adds hazards.
   * - a bit of the leading-ones count of the lowest adder block, for a
       carry into it, in one lane (top draw 8)
     - Not studied further; of the same family as the lowest-block
       counts in the table of the fourth and fifth draws.

Throughput floor and a dropped status read
------------------------------------------

Two survivors of the top's eighth and ninth draws were left open above,
and the testbench now catches both (``b8b0adf``). Each case was seen to
fail with the draw's own mutant bench (its ``+signoff_mutant`` switch,
compiled again with the new testbench), from a start of zeros and from a
random start, and every run passes without it. On ``b8b0adf`` the top's
eighth draw gives 93.3% and 95% (85% before) and its ninth 96.7% and 95%
(93.3% before); the partition's sixth draw, run again, still gives 93.3%
and 65%:

.. list-table::
   :header-rows: 1

   * - Mutated logic
     - Case that catches it
   * - the request queue's test for the entering row inverted in its row
       select for the next cycle (top draw 9)
     - ``workload``: results are unchanged, but the gather figure falls
       from 3,496 to 3,414 elements per 1,000 cycles. The run now fails
       when either figure falls below that of the built dispatch at
       collector depth 3 (5,153 and 3,496). These floors lie below the
       specification's 6,000 and 4,000, which the sign-off goals check
       judges; they hold the built design against a loss of throughput,
       and a change that lowers either figure must restate its floor with
       the reason.
   * - a partition ring node's pending status read kept through a ring
       reset (top draw 8, in ``u_part_ne``)
     - ``ring_reset``: after a ring reset, a ``STAT0`` read of one node
       arrives while the reload handshake still runs and waits for the
       next one. A second ring reset, of one edge or of three, then falls
       2 to 9 ring cycles after the read's header entered the ring, and
       ``STAT1`` to ``STAT3`` must read 0, ``STAT1`` once more after the
       handshake that follows the reset. With the mutant that handshake
       takes a snapshot, and the last ``STAT1`` returns its byte 1. The
       case runs at every partition node.

The eighth draw, run again on ``b8b0adf``, also caught a third survivor
with the floor: a request-queue row's same-bank flags kept when the rows
shift. The flags only keep X from asking for two reads in one bank, and
the pick itself grants a lane's port-1 read only in a bank that its
port-0 read does not ask for, so results are unchanged. From a start of
zeros the workload's figures are unchanged too and the mutant would
survive; from the random start of the mutant runs the two-source figure
falls from 5,153 to 5,148, below its floor. Its catch therefore rests on
the random start.

A partition survivor from the sixth to ninth draws was also settled,
after the runs of this section (``5c230fb``): in the sixth partition
draw, collector
entry 2 of lane 1 loaded with port 1's data into its operand c in every
cycle that port 1 writes an operand a. In the twelve runs a probe outside
the repository saw port 1 write an operand a into another entry neither
while entry 2 held an operand a nor in the cycle that port 0 wrote one
there. The probe then ran streams of random rounds of gathers beside FMAs,
with index banks chosen per lane (70 rounds a stream, 276 streams), and
saw port 0 write a gather's source into a lane's third entry in the same
cycle as port 1 wrote another element's operand a 122 times, in every
lane. Forty of those rounds, five for each lane, now end
``gather_scatter``; each is drawn again from its stream, since a round
depends only on its own draws, and in the run the probe counted as many
such cycles in each lane as rounds were picked for it. With the draw's own
mutant bench the run fails 25 check phases, from a start of zeros and from
a random start alike, and passes without the mutant. The rounds add 5,200 case records to the run, which now has 15,888 of its
16,384. The partition's sixth draw, run again on ``5c230fb``, gives 93.3%
and 70%, and so meets its control bar of 70%, with no margin; its other
six control survivors are those explained in the section "Sixth to ninth
draws".

The ring case's one-edge resets rest on the specification's rule that a
reset which a single edge samples low has its full effect, which the
specification now states for the ring as it did for the core. A probe
outside the repository showed the three-edge resets alone catching the
draw's mutant too; with a reset of one edge the kept read survives at more
of the delays.

Reset orders and late data bytes
--------------------------------

The ``ring_reset`` run ends with both resets in twenty set orders, written
against a defect rather than a mutant: a request left from before a ring
reset, or from power-up, served after a core reset. Each order writes
``hold`` to 1 with the core running, so that the reload request that the
core reset raises carries 1, and then checks ``sq_uop_ready`` on every idle
cycle from the first edge after the core reset to 150 cycles after the ring
reset, before normal traffic:

.. list-table::
   :header-rows: 1

   * - Order
     - Cases
   * - long core reset, ring reset of 80 ring cycles first sampled 0 to 2
       core cycles before its last edge
     - 3
   * - ``ring_clk`` stopped, the ring reset driven low 0, 1 or 4 cycles
       before the core reset ends, the clock started 20, 60 or 8 cycles
       later
     - 3
   * - core resets of one and of three edges
     - 6
   * - one-edge ring reset inside a long core reset
     - 3
   * - a ring reset of three ring cycles that ends first
     - 3
   * - one edge of each reset
     - 2

On the ring node before its mend five of the orders fail; the core resets
of one and three edges cannot leave a stale request, since a running core
serves one within about three cycles, so those orders check the order
alone.

The top's sign-off draw on ``8ca693d`` gave 96.7% and 75%. One control
survivor, the ring master's ``held_data_seen`` set with the header of a held
``STAT0`` read, releases the read before its data byte has arrived and then
passes that byte on as a third. The ``ring`` run now sends ``STAT0`` reads
whose data byte follows the header by 12, 20 and 40 ring cycles at every
node, with writes and other reads of node 0 at 40, and the bench fails a
frame whose data leaves the ring before its data byte was sent. The mutant
fails the run with 41 errors from an all-ones and from a random start, and
every run passes without it. The same draw on ``4a8db5e`` gives 96.7% and
80% (design, bench, coverage and mutant checks alone). Its four control
survivors are all in partition ring nodes:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why the ports do not show it
   * - ``serve`` stuck at 1 (``u_part_ne``), and ``serve`` inverted as the
       snapshot's load (``u_part_ne``)
     - the snapshot is loaded in other cycles than the serve, so a
       ``STAT0`` read returns a count from a few cycles later, which is
       still taken after the read arrived, as the specification asks; the
       partition's ``CTRL`` only keeps lane clocks on
   * - the loaded synchronizer's first stage stuck at 0 (``u_part_nw``)
     - the ring side starts a handshake whenever it is idle, which reloads
       the same values; a ``STAT0`` read still waits for a handshake of its
       own
   * - the ring reset not clearing the core side's settle count
       (``u_part_sw``)
     - the core side may serve a request left from before a ring reset,
       which loads only the partition's ``CTRL``, and the acknowledge is
       still cleared by the ring reset

The partition's sign-off draw on ``8ca693d`` gives 90% and 80%. Its seven
survivors fall into the classes of the section "Mutants" (the collector's
issue select, the bank read registers, the leading zeros of the lowest sum
block and the lane clock force) and the loaded synchronizer above. Two further draws were run again on ``4a8db5e`` as mutant-only runs. The
top's ``--seed 8`` gives 93.3% and 95%, as on ``b8b0adf``; its control
survivor is the ``u_part_se`` collector entry left open in the section
"Throughput floor and a dropped status read". The partition's ``--seed 6``
gives 93.3% and 65%, below its control bar of 70% (70% on ``5c230fb``),
because the mended node has more logic to mutate and none of it shows at
the top's ports outside ``STAT0``. Six of its seven control survivors are in
the ring node:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why the top's ports do not show it
   * - the ring reset synchronizer's output stuck at 1
     - the core side may serve a request left from before a ring reset,
       which loads only the partition's ``CTRL``; the ring side still
       waits for the acknowledge to fall before its next handshake
   * - the serve's request term stuck at 1, and the snapshot loaded in
       every cycle
     - the snapshot is taken in other cycles, but still after the read
       arrived and frozen by the acknowledge that the ring side waits for
   * - ``ctrl_written`` stuck at 0 or inverted
     - a write to the partition's ``CTRL`` reaches the ring register, which
       reads back right, but its core copy only keeps lane clocks on
   * - the held header loaded with every header
     - the sender keeps one frame on the ring, so no other header passes a
       node while it holds a read

The seventh is the collector's issue select of the section "Mutants". Its
two survivors of the whole draw are the loaded synchronizer's output
inverted (a reload after a core reset then needs a write, again only of
the lane clocks) and a collector entry's operation written at a constant
address. No test at the top's ports can show the lane clock bits, so this
draw is listed as a miss of its control bar. The other further draws were
not run on these trees.


Handshakes started without a write
----------------------------------

The fault that widens the ring node's ``ctrl_written`` from
``data_in && frame_serve && frame_write && frame_register == REG_CTRL`` to
``data_in && frame_serve || frame_write && frame_register == REG_CTRL``
passed every run: once any CTRL write has passed a node, and until the next
header, it starts a handshake whenever the last one has ended, and each
reloads the values already held. The ``ring`` run now ends with eight rounds
that time a write of node 0's ``hold`` against the specification's bound for
a write that meets no handshake (one ring cycle and four core cycles from
the ring edge that takes the data byte; section "Configuration ring" of the
specification). Each round writes the CTRL of a partition node, a frame that
passes node 0, offers micro-ops in every cycle, writes ``hold`` to 1 at least
100 core cycles into the round, once every earlier handshake has ended, and
clears it 120 cycles later. The bench flags the hold write (``RING_PROMPT``)
and fails a micro-op accepted later than the bound until the next frame is
sent, a round in which no micro-op still waits when that frame is sent, and
a flagged write left untimed.

.. list-table::
   :header-rows: 1

   * - Run of ``ring``
     - Result
   * - RTL of this tree
     - passes; the last micro-op of a round is accepted 6.97 ns after the
       edge at most, against 8.03 ns (probe of the bench printing each
       acceptance, not committed)
   * - the fault above
     - fails seven of the eight rounds, the first late micro-op 8.05 to
       8.94 ns after the edge
   * - rounds of 20 micro-ops instead of 200 (case file outside the tree)
     - fails every round as one with no micro-op waiting, and the count of
       timed writes

Two narrower faults of the same line still pass every run: starting a
handshake on every data byte that the node serves (``data_in &&
frame_serve``), and on the data byte of every CTRL write that passes it,
served or not (``data_in && frame_write && frame_register == REG_CTRL``).
The ``ring``, ``ring_reset`` and ``core_reset`` runs pass with either
(runs of mutated copies outside the tree). By reasoning, each starts one
extra handshake after a frame, which reloads the values already held and,
at the bench's clocks, ends before the sender's next frame can reach node
0, since the sender keeps one frame on the ring at a time; so no port
shows it. They are listed as misses.
