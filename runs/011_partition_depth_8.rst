Partition at collector depth 8
==============================

The partition was synthesized again with ``COLLECTOR_DEPTH`` 8, the
corrected port budgets and the restructured lane: 20,883 cells and 3,813
registers, against 17,291 at depth 4. It was laid out through the final
stage, the ECO stage and the abstract, and run through the whole sign-off.

Final timing had been read without wires
----------------------------------------

The first layout, still sized for 49%, reported a final hold miss at the
bank pins with no wire delay at all.

::

  6_final: wns 0.0 tns 0.0 hold -5.3
    40.0  114.7 ^ input external delay
    13.5  128.7 ^ input196/Y (BUFx2_ASAP7_75t_SL)
     0.0  128.7 ^ u_bank_if.g_bank[3].u_ram.u_macro/wen_in (fakeregfile_128x64)

The final stage and the abstract extracted the parasitics and wrote the
SPEF, but the timer does not see an extraction until it is read back, so
both had timed the routed partition with no wire load. The final report
and every timing view written so far were therefore timed without parasitics. Both now read
the SPEF back. On its wires the same layout meets setup by 5.4 ps and hold
by 6.1 ps, and sign-off (slack, electrical and clocks) read 7.5 ps and
6.4 ps.

A new stage, ``5_3_eco``, reads the routed partition on its extracted wires,
pads hold there with SLVT buffers to a margin of 5 ps and lets the router
mend only the nets that changed. On the second layout it added 115 pads in
30 s, with no router violation left.

Size, drop and the sign-off run
-------------------------------

At 49% the routed partition held 52.1% of its core. Taps, port buffers, the
tree and repair add about 3 points at this depth, so the core is now drawn
for 51%, and the routed partition holds 54.2% to 54.4%.

The first whole run on the 51% layout passed every layout group but the
drop.

::

  FAIL  ir           1 of 2 items passed
        fail drop/VSS: 1.0709 % (at most 1), 7.5 mV at u_bank_if.g_bank[0].u_ram.u_macro (91.464, 62.808)
  FAIL  mutants      0 of 2 items passed
        fail all: 73.333 % (at least 85), 22 of 30 caught
        fail control: 65 % (at least 70), 13 of 20 caught
  ERROR record       runs/signoff.csv has no row for vec_part
  figures: power_mw=38.76 setup_slack_ns=0.008891 hold_slack_ns=0.007059

Each bank draws its 2 mW from M4 rails that run across it, and only two M5
pairs of the core grid crossed each bank, so most of the current ran along
the rails. The M5 pairs over the two bank columns are now four times as
dense (six over each bank). A macro grid of its own over the banks was tried
first and dropped, because the grid builder then bridged the gap between
the two rows of banks with an M6 strap pair inside the middle band.

.. list-table::
   :header-rows: 1

   * - Layout
     - Outline (um)
     - Routed utilization
     - Placed WNS / TNS (ps)
     - Final WNS / hold, extracted (ps)
     - Sign-off setup / hold (ps)
     - Drop VSS / VDD
   * - 49%, flow of 13e2c5d
     - 112.10 x 81.54
     - 52.1%
     - -4.4 / -13.1
     - +5.4 / +6.1
     - +7.5 / +6.4
     - not run
   * - 51% with ECO, 663b908
     - 109.94 x 79.92
     - 54.4%
     - -12.8 / -269.7
     - +5.3 / +7.2
     - +8.9 / +7.1
     - 1.07% / 0.67%
   * - 51%, dense M5 over the banks, bbd3a96
     - 109.94 x 79.92
     - 54.2%
     - -12.4 / -259.1
     - +13.2 / +7.6
     - +13.2 / +7.5
     - 0.50% / 0.31%

Every layout routed with no router violation, and global routing ended
with at most two gcell edges over the adjusted capacity, each with free
tracks. The placed misses are operand enables into the collectors, which
repair after the tree closes. The mutant scores belong to the testbench and
are not a layout matter.

The whole run on the last layout passed every group but the mutants.

::

  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  FAIL  mutants      0 of 2 items passed
  figures: power_mw=39.204 setup_slack_ns=0.013159 hold_slack_ns=0.007482 port_skew_ns=0.03494
           clock_skew_ns=0.038535 utilisation_pct=54.22 ir_drop_pct=0.498
  SIGNOFF FAIL vec_part (not signed off): 26 passed; failed: mutants

The run was made with ``--record``, so its figures are the reference for the record check.
