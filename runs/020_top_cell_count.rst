Top cell count and the kit's flip-flops
=======================================

The top's synthesized netlist holds 65,134 cells with buffers and ties
aside, against a ceiling of 57,000 (1.5 times the planned 38,000). This
record asks how much of the excess comes from the cell library rather than
from the logic, and whether synthesis settings alone can take it off.

``python3 scripts/cell_census.py`` on the top's netlist of commit
``dada598`` (``build/lampang_vec/1_synth.v``, the netlist that the sign-off
runs of record "Collector depth 3" judged):

.. list-table::
   :header-rows: 1

   * - Cells
     - Top
     - Partition
   * - flip-flops
     - 9,813
     - 2,663
   * - inverters on flip-flop outputs
     - 8,194
     - 1,116
   * - other inverters
     - 5,195
     - 2,141
   * - buffers and ties
     - 757
     - 6
   * - other logic
     - 41,932
     - 10,954
   * - cells without buffers and ties (the size check's figure)
     - 65,134
     - 16,874

The kit's flip-flops and scan flip-flops have only an inverted output, and
3,127 of the top's flip-flops are read through their inverter alone. The
inverters on flip-flop outputs make up 8,194 cells, which is the whole
excess over the ceiling (8,134). Two synthesis runs of the top tried to
take them off, each with one line of ``tools/synth.tcl`` of ``dada598``
changed and every other input the same:

.. list-table::
   :header-rows: 1

   * - Run
     - Cells (without buffers and ties)
     - Inverters on flip-flop outputs
     - Clock estimate at synthesis
   * - as built
     - 65,134
     - 8,194
     - missed by 25 ps
   * - flip-flops may store the complement of the RTL's value
     - 65,134 (the same netlist)
     - 8,194
     - missed by 25 ps
   * - the kit's weak ``xp`` cells allowed
     - 66,355
     - 4,051
     - missed by 362 ps

Storing the complement takes no inverter away, because the logic in front
of a flip-flop would then need an inverting output, and the kit's inverting
gates (NAND, NOR, AOI and OAI) come almost only in the weak ``xp`` sizes,
which the flow bars as the stock platform does. Allowing them halves the
inverters on flip-flop outputs but grows the rest of the logic by 5,864
cells, and the clock estimate falls short by 362 ps. Neither run was kept.

The excess is therefore the dispatch's 9,813 registers on a library whose
flip-flops give only the complement, and no synthesis setting removes it
without giving up the clock. The size item stays open with its figure;
the logic is not cut to meet it.
