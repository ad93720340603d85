Further dispatch organisations and a serial bound in the cycle model
====================================================================

The built pick reaches 5.30 listed elements a cycle on two-source
operations and 3.88 on gather in the cycle model, against 6.5 and 4.5. Each
lane offers at most two reads (X, and Y while X is single), so the pick
spreads about 16 reads over 16 banks at random, and about 10 distinct banks
are asked for in a cycle. Ranked further offers (run record "Ranked further
offers in the cycle model") gave banks more requests, but the oldest lanes
won more banks than their two ports could take.

This study asked three questions of the cycle model. The figures come from
``python3 model/perf_bounds.py`` of commit ``05d1aa7`` (two seeds of 200
micro-ops, a window of four cells), a subclass of the model's dispatch that
was removed again after this study. Nothing was built.

* Two reads from the window. Each lane offers its first two reads that it
  can take, from its landed address-unit entries and then its four oldest
  cells, within its collector and address-unit room and with one
  completing element at most. A later cell may complete. Banks and write
  slots go to the oldest lane, as in the built pick.
* Further reads on spare banks. As above, and each lane also offers up to
  two or four reads that do not complete their element. A bank that no
  offered read asks for goes to the oldest such further read, and the lane
  takes it only with a port left. The spare banks are known from the offers
  alone, so both picks decide at once, and only the final take waits for
  the lane's first result.
* A serial bound. Lanes by age take their reads one lane after the other,
  each within the same room, in one pass, or in two passes with one read a
  lane in the first. No one-cycle loop can do this, so it bounds what any
  organisation with these limits can reach.

.. list-table::
   :header-rows: 1

   * - Organisation
     - Two-source, depth 3
     - Two-source, depth 4
     - Gather, depth 3 and 4
   * - built pick (``make model``)
     - 5.30
     - 5.30
     - 3.88
   * - two reads from the window
     - 5.54
     - 5.54
     - 4.45
   * - two reads, two further reads
     - 5.83
     - 5.99
     - 4.49
   * - two reads, four further reads
     - 5.83
     - 6.00
     - 4.49
   * - serial bound, one pass
     - 6.36
     - 6.43
     - 4.64
   * - serial bound, two passes
     - 6.49
     - 6.57
     - 5.06

Taking the first two reads of the window, with the address-unit entries
first, brings gather within 0.05 of its figure and is the largest gain of a
single round. Further reads on spare banks add about 0.3 on two-source
operations and stop at 6.0, since a further read wins only banks that no
first offer wanted. Even lanes that take their reads one after another
reach only 6.36 at depth 3 in one pass, and 6.49 in two, so the model's
6.5 asks for nearly ideal matching at that depth. One more collector entry
is worth about 0.1 to the better organisations, while the built pick gives
the same figure at every depth.

The study gives no organisation with a one-cycle loop that meets 6.5. The
two-read offer with spare banks is the best one-round candidate found, at
5.83 and 4.49 at depth 3. It would change the offer, the completion and the
write-slot logic of every lane and was not built, so the throughput goals
stay open.
