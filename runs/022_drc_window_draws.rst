DRC window draws of the depth-3 layouts
=======================================

The sign-off DRC check runs the deck on a draw of the die's windows:
36 of the partition's 80 and 114 of the top's 570. Each ``--seed`` draws
others, so the layouts of ``9c45227`` (the depth-3 design of the sign-off
runs on ``35b96d3``) were checked again in DRC-only runs of the sign-off
command, seven at the partition and eight at the top, each with its own
``--out``. Every draw passed, with no marker outside the rules that stock
blocks break too:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 941 s
           note: the deck ran on 114 of the die's 570 windows; --seed draws others

The draw without ``--seed`` left the same markers, byte for byte, as the
whole sign-off runs, so it is the sign-off draw. ``scripts/drc_windows.py``
then counted the windows that the draws cover together.

.. list-table::
   :header-rows: 1

   * - Draw
     - Top, new windows
     - Partition, new windows
   * - sign-off (no seed)
     - 114
     - 36
   * - ``--seed 2``
     - 54
     - 14
   * - ``--seed 3``
     - 35
     - 5
   * - ``--seed 4``
     - 21
     - 5
   * - ``--seed 5``
     - 16
     - 1
   * - ``--seed 6``
     - 11
     - 0
   * - ``--seed 7``
     - 12
     - 3
   * - ``--seed 8``
     - 7
     - not run
   * - together
     - 270 of 570
     - 64 of 80

The draws are not uniform, and each adds fewer new windows. In the
partition no draw took a window centred over a bank, and the 64 windows
covered are every window whose centre lies outside the two bank columns.
At the top, 230 of the covered windows lie outside the partitions, which
fill about 53% of the die, and 40 over them. The approximate map printed
with ``--grid 30x19`` shows the spine covered except the column over the
index SRAMs, and the north strip above the partitions covered. The strip
south of the partitions and most windows over the partitions were not
drawn. The partitions' own layout is the one that the partition's draws
checked, but the top's M7 wires over the partitions and the south strip
have been checked by the deck in only a few windows.

Commands, from the project's root:

.. code-block:: sh

   signoff run signoff/lampang_vec.toml --only drc --seed 2 -j 7 --out build/review/top_drc_2_d3
   $PYTHON_EXE scripts/drc_windows.py --grid 30x19 --block vec_part=99.198x72.9 build/review/top_drc_{1,2,3,4,5,6,7,8}_d3
   $PYTHON_EXE scripts/drc_windows.py --grid 10x8 --block fakeregfile_128x64=8.36x33.6 build/review/vec_part_drc_{1,2,3,4,5,6,7}_d3
