Bank pin access
===============

The first detailed route of the partition ended with 632 violations, all
but seven at the pin edge of the outer bank column, none closing after six
rounds (the router's message stands in "Tools", section "Log excerpts").

::

  Metal Spacing M4 248, Short M4 149, Lef58EolKeepOut M4 101, Lef58SpacingEndOfLine M4 52,
  Corner Spacing M4 46, Cut Spacing V4 20, others 16
  x = 97.6 to 97.7 um: 625 of them (outer column edge at 97.642)

The outer banks' nets cross the inner column on M6 and come down in the
5.4 um channel. The router dropped their vias onto the M5 track next to the
macro edge and reached each pin with a stub that ran into the macro's own
M4 supply stripes, which start 48 nm inside its edge. A strip of M5, 0.3 um
wide along every bank's pin edge, is now an obstruction for signals. Vias
then land further out and the pins are reached on M4. The index SRAMs at
the top get the same strip.

.. list-table::
   :header-rows: 1

   * - Run
     - Violations after detailed route
     - Route time (8 threads)
   * - without the strip
     - 632
     - 40 s
   * - with the strip
     - 0
     - 14 s

The router's wiring check finds no fault in either. Sign-off DRC has not been run on
the GDS yet.
