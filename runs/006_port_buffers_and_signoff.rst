Port buffers and the first sign-off run
=======================================

The first sign-off run on the routed partition (``--only
slack,electrical,placement,routing``) passed placement and routing, with no
router marker, open or short, and failed electrical and slack.

::

  fail port_buffers: 119 ports meet logic with no buffer or pad between
  fail setup/func/SS: -0.013686 ns, bank_wr_data[43] to g_bank[1]/wdata_in[11]; 93 of 6210 endpoints miss
  fail hold/func/FF:  -0.012512 ns, bank_wr_addr[4] to g_bank[0]/waddr_in[4]; 254 of 6207 endpoints miss

Placement now puts a buffer on every switching port before the
timing-driven pass. The port buffer also takes the fan-out of
``bank_wr_hi`` off the port, so the placed worst slack moved from -119.8 ps
to -4.1 ps, and the routed partition meets setup in the flow's own timing.

.. list-table::
   :header-rows: 1

   * - Reading
     - Without port buffers
     - With port buffers
   * - flow, placed WNS (ps)
     - -119.8
     - -4.1
   * - flow, final WNS / hold (ps)
     - -6.5 / -26.5
     - 0.0 / -35.4
   * - sign-off setup, func SS (ps)
     - -13.7, 93 endpoints
     - -3.2, 9 endpoints
   * - sign-off hold, FF (ps)
     - -12.5, 254 endpoints
     - -26.6, 431 endpoints
   * - sign-off hold, TT (ps)
     - met
     - -15.7, 17 endpoints
   * - sign-off electrical
     - port_buffers fails
     - passes

Every miss that remains is at a bank input pin, on both checks, which is the
window of the record "Bank input pins: setup against hold". The flow repairs
at SS and FF only, and sign-off also reads hold at TT. DRC, LVS, the grid,
drop and the other groups were not run.
