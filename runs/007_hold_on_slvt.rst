Hold padding on SLVT buffers
============================

After the record "Port buffers and the first sign-off run" every
sign-off miss was at a port of the partition: hold at FF on 431 endpoints,
and setup at SS where hold padding had taken the time. Repair chose RVT
buffers for hold. Their delay grows 1.91 times from FF to SS, against 1.81
for LVT and 1.73 for SLVT (BUFx2, mid-table, from the kit's Liberty), so
each picosecond of padding at FF cost more at SS than it had to.

Repair now runs setup first, then hold with RVT and LVT buffers barred, so
that the pads are SLVT. The flow also repairs at the typical corner, where
sign-off found 17 hold misses.

::

  before: fail hold/func/FF: -0.026577 ns; 431 of 6207 endpoints miss, by 2.536 ns in all
          fail hold/func/TT: -0.015688 ns; 17 of 6207 endpoints miss
          fail setup/func/SS: -0.003172 ns; 9 of 6210 endpoints miss
  after:  fail hold/func/FF: -0.001402 ns; 3 of 6207 endpoints miss, by 0.001831 ns in all
          hold/func/TT passes
          fail setup/func/SS: -0.018841 ns; 60 of 6210 endpoints miss, by 0.272 ns in all

.. list-table::
   :header-rows: 1

   * - Sign-off run
     - RVT pads, SS and FF repaired
     - SLVT pads, SS, TT and FF repaired
   * - setup, func SS (ps)
     - -3.2 (9 endpoints)
     - -18.8 (60 endpoints)
   * - hold, func FF (ps)
     - -26.6 (431 endpoints)
     - -1.4 (3 endpoints)
   * - hold, func TT (ps)
     - -15.7 (17 endpoints)
     - met
   * - flow, final WNS / hold (ps)
     - 0.0 / -35.4
     - -15.5 / -7.7

The hold misses nearly went, and setup now misses on port paths that carry
hold pads: ``opnd_slot[9]`` to a collector operand register has two, about
70 ps at SS, and the reference register clocks 8 ps after the capturing one.
The operand and bank inputs both have a least input delay of 0, so both
carry the window of the record "Bank input pins: setup against hold". Only
the slack group of sign-off was run on this layout.
