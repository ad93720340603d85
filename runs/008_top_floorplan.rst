Top floorplan on a stand-in dispatch
====================================

The dispatch unit (arbiter, request queues, crossbars, beat buffers) had no
RTL when the top's floorplan was written, so the top was laid out with a
placeholder dispatch, used only to size the floorplan, with the same ports: 512-bit read and write crossbars
selected by registers, which give the spine its bus count but not its logic.
Its figures judge the floorplan and the flow's stages, not the design.

The outline follows from the routed partition's abstract (103.68 x
75.60 um): two columns of two partitions about a 48 um spine, 8.0 um
channels between the partitions of a column, and 1.08 um margins. That gives
257.5 x 161.5 um, 1.59:1. The west column is mirrored (MY), so all pins face
the spine. The two index SRAMs stand at the spine's north end, 5.4 um below
the core edge, facing each other (MY and R0) across a 5.4 um channel.

The first global route of the top failed after repair. The router named the
area from (153.3, 75.8) to (178.4, 84.9) um, between the east partitions, where
1,089 nets must cross (its message stands in "Tools", section "Log excerpts").

::

  [ERROR GRT-0232] Routing congestion too high.
  east channel: 1287 cells, 195 um2 of 927; west channel: 1661 cells, 239 um2 of 884

The placer had filled both channels with the spine's logic. Soft blockages
now keep placement out of them, so they carry wires and the buffers that
repair adds. The index SRAMs had also been placed with their pins half a
track off M4, which stopped detailed routing with no access point for 420
pins; their origin now puts the lowest pin on a track.

.. list-table::
   :header-rows: 1

   * - Run
     - Global route
     - Router violations
     - Final WNS / hold (ps)
   * - channels open to placement
     - fails, 25,100 tracks over after repair
     - not reached
     - not reached
   * - channels blocked, SRAM pins on tracks
     - passes
     - 0
     - 0.0 / -6.4

The top's tree balances the partitions by the insertion delay in their
timing views. At SS its own registers average 262 ps, and the partitions'
clock pins see the clock at 103 to 117 ps, which with about 150 ps of
insertion in the view (136 ps mean in the routed partition itself) puts the
partitions' registers within some 10 ps of the top's on average. Flat
timing has not been run to confirm it.

The stand-in run used the flow of commit 59fe59e with the SRAM and channel
changes that 2317bf0 then committed. The floorplan check passes on it.
Sign-off was not run on the top.
