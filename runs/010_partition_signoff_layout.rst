Partition sign-off: layout, decks and clocks
============================================

The routed partition of commit 2317bf0 (GDS streamed again after the make
fix of 8c56447) was run through the sign-off groups that judge the layout,
a few at a time.

::

  PASS  placement    4 of 4 items passed
  PASS  routing      6 of 6 items passed
  PASS  grid         7 of 7 items passed
  PASS  macros       7 of 7 items passed
  N/A   antenna      the kit has no antenna rules
  PASS  electrical   13 of 13 items passed
  PASS  lvs          7 of 7 items passed
  PASS  drc          3 of 3 items passed, 658 s
  PASS  parasitics   3 of 3 items passed
  PASS  corners      11 of 11 items passed
  PASS  clocks       16 of 16 items passed
  FAIL  slack        setup func SS -18.8 ps (60 endpoints), hold FF -1.4 ps (3 endpoints)

The first LVS run failed, because the GDS was older than the database:
the make rule for the stage's DEF had no recipe of its own, so a new layout
did not stream a new GDS.

::

  fail gds/cells: 70854 cells differ between the GDS and the database
  fail gds/wires: 261111 wires, vias or pins of the database are missing from the GDS

The DEF and netlist are now targets of the stage that writes them, and LVS
passes on the new GDS. The slack misses are those of the record "Hold
padding on SLVT buffers".

Power and drop, run on the same layout with the workload on the final
netlist, both pass.

::

  PASS  power        4 of 4 items passed, 355 s
  PASS  ir           2 of 2 items passed, 464 s
  power_mw=38.241 macro_power_mw=30.117 ir_drop_pct=0.959 ir_drop_mv=6.713

The drop of 0.96% leaves little of the partition's 1.0% share. The M6
straps stand only between the reserved bands, a pair every 4.32 um, and no
denser grid was tried.
