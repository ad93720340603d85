Partition utilization
=====================

The core was first sized for 46% of cells and macros before taps, tree and
repair, from the usual 7 to 10 points that these add. On the routed
partition they added only 3.2, and it ended at 50.8% against the
specification's 54%.

::

  FAIL utilization 50.8% of the core, target 54% within 3 points

The core is now sized for 49%. The outline shrank from 106.54 x 78.30 um to
103.68 x 75.60 um, and the routed partition holds 53.8%.

.. list-table::
   :header-rows: 1

   * - Sized for
     - Placed
     - Routed
     - Final WNS (ps)
     - Final TNS (ps)
     - Final hold (ps)
     - Router violations
   * - 46%
     - 47.6%
     - 50.8%
     - -4.0
     - -40.7
     - -27.6
     - 0
   * - 49%
     - 50.4%
     - 53.8%
     - -6.5
     - -26.7
     - -26.5
     - 0

Final figures are from extracted parasitics, both corners in one session.
The setup misses are operand enables into the collectors (``opnd_valid``
fanning out to 32 enables of an entry), and the hold misses are the bank
input pins (record "Bank input pins: setup against hold"). The 46% run used
the flow of commit 9b2c26c with the older sizing.
