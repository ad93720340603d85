Ranked further offers in the cycle model
========================================

The built dispatch grants from one flat pick a cycle. Each lane offers X
(the address-unit head or its oldest cell, up to two reads) and, while X is
single, Y (the next cell's first read), and every bank goes to the oldest
lane that asks. The cycle model gives 5.30 listed elements a cycle on
two-source operations and 3.88 on gather at collector depth 8, against the
6.5 and 4.5 that the cycle model must show. Only the organisation with
three rounds of arbitration in series reached those figures, and it was
about five cycles deep. Two rounds gave 6.31 and 4.39 and were about two and
a half cycles deep (record "Dispatch arbiter organisations").

This study asked whether one round can reach them if each lane offers more
reads than it can take. Each lane adds a ranked list of further reads: the
source reads of landed address-unit entries behind the head, then reads of
the next cells in its window of four. Every bank and write slot goes to the
lowest rank, then to the oldest lane, so all banks still decide at once and
the loop stays one round deep. A lane then takes its won reads in rank order,
up to two operands and one completing grant, within its free collector and
address-unit entries. A bank won by a read that its lane leaves stays idle
for the cycle. Nothing was built. The figures come from
``python3 model/perf_ranked.py`` of commit ``328c45f`` (two seeds of 200
micro-ops, collector depth 8), a subclass of the cycle model's dispatch
that was removed again after this study, since the model holds only the
built organisation. Its first row repeats the built pick's figures from
``python3 model/perf_model.py``.

.. list-table::
   :header-rows: 1

   * - Further offers
     - A cell's last read offered
     - Address-unit entries
     - Operand ports a lane
     - Two-source (banks left idle)
     - Gather (banks left idle)
   * - none (the built pick)
     - yes
     - 4
     - 2
     - 5.30 (0.11)
     - 3.88 (0.08)
   * - 1
     - yes
     - 4
     - 2
     - 5.58 (1.70)
     - 4.16 (1.28)
   * - 2
     - no
     - 4
     - 2
     - 5.86 (1.42)
     - 4.27 (2.15)
   * - 2
     - no
     - 8
     - 2
     - 5.86 (1.42)
     - 4.49 (1.88)
   * - 4
     - yes
     - 8
     - 2
     - 5.77 (2.78)
     - 4.51 (2.73)
   * - 4, both reads of a cell as one offer
     - yes
     - 8
     - 2
     - 5.72 (3.58)
     - 4.51 (2.73)
   * - 6
     - yes
     - 8
     - 2
     - 5.77 (2.78)
     - 4.52 (3.22)
   * - 4
     - yes
     - 8
     - 3
     - 5.96 (2.16)
     - 4.50 (2.60)

Banks left idle are those won in a cycle by a read that its lane did not
take, on average a cycle.

Gather gains most from source reads behind the address-unit head, because
with one head offered a lane whose head loses its bank has no other source
read to try, and from eight address-unit entries, which cover the three
cycles between an index grant and its landing. It reaches 4.5 only with
both. Two-source operations stop near 5.9 however many reads are offered,
and offering both reads of a cell as one further offer or a third operand
port does not move them. With every lane offering, the oldest lanes win more
banks than their two ports can take, and 1.4 to 3.6 banks a cycle are won
and left idle. Only a second round, which gives those banks to the
next offers, lifts the figure, and that is the depth that the earlier
organisations could not close.

The study therefore gives no one-round organisation that meets 6.5, and the
built pick stays. The gather part (head alternates and eight address-unit
entries) would bring gather to the target on its own, but not the
two-source figure, so the throughput goals would stay open and it was not
built.
