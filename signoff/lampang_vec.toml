include = "signoff/lampang_vec.limits.toml"
design = "designs/lampang_vec.json"
patience = 3

[files]
synth = "build/lampang_vec/1_synth.v"
def = "build/lampang_vec/6_final.def"
gds = "build/lampang_vec/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/lampang_vec.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/lampang_vec.sdc"]

# drivers and loads at every port
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# resets and scan: a fifth of the period outside, half inside each partition
[[timing.port]]
name = "*_rst_n"
modes = ["func", "shift"]
input_pct = [0.0, 20.0]

[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "vec_part"
lef = "build/vec_part/vec_part.lef"
gds = "build/vec_part/6_final.gds"
lib = { slow = "build/vec_part/vec_part_SS.lib", typical = "build/vec_part/vec_part_TT.lib", fast = "build/vec_part/vec_part_FF.lib" }

# ring master handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_master.request", "u_ring_master.acknowledge", "u_ring_master.loaded"]
reason = "four-phase handshake: request into the core, acknowledge and loaded back to the ring, each through a two-flop synchronizer; the ring side starts one only from the third ring edge after its reset, and the core side serves only from the third core edge after both resets, so no level left from before a reset or from power-up is served"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_master.u_ring_reset_sync.meta"]
reason = "the ring reset into the core domain through a two-flop synchronizer: while it is low the core side of the handshake serves nothing and clears its acknowledge, as the ring side clears its request"

[[crossing]]
scheme = "other"
from = ["ring_rst_n"]
to = ["u_part_nw.ring_rst_n", "u_part_ne.ring_rst_n", "u_part_se.ring_rst_n", "u_part_sw.ring_rst_n"]
reason = "each partition takes the ring reset into its core domain through a two-flop synchronizer of its own, which the partition's own crossing check judges"

[[crossing]]
scheme = "qualified"
from = ["u_ring_master.held_ctrl"]
to = ["u_ring_master.ctrl"]
reason = "held in the ring domain from the request until the acknowledge falls, and never loaded during a ring reset; the core copy loads on the synchronized request once both resets have ended"

[[crossing]]
scheme = "qualified"
from = ["u_ring_master.snapshot"]
to = ["u_ring_master.status_copy"]
reason = "held in the core domain while the acknowledge is high; the ring copy loads on the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched during layout; the RTL ties scan_out low"

# Feed points stand for the chip's grid above M9: one every 40 um on the M9
# straps of each net, VSS on those centred at 6.08 um and VDD on those at
# 8.58 um.
[power]
sources.VDD = [
  ["M9", 8.58, 20.0], ["M9", 48.58, 20.0], ["M9", 88.58, 20.0], ["M9", 128.58, 20.0], ["M9", 168.58, 20.0], ["M9", 208.58, 20.0], ["M9", 248.58, 20.0], ["M9", 288.58, 20.0],
  ["M9", 8.58, 60.0], ["M9", 48.58, 60.0], ["M9", 88.58, 60.0], ["M9", 128.58, 60.0], ["M9", 168.58, 60.0], ["M9", 208.58, 60.0], ["M9", 248.58, 60.0], ["M9", 288.58, 60.0],
  ["M9", 8.58, 100.0], ["M9", 48.58, 100.0], ["M9", 88.58, 100.0], ["M9", 128.58, 100.0], ["M9", 168.58, 100.0], ["M9", 208.58, 100.0], ["M9", 248.58, 100.0], ["M9", 288.58, 100.0],
  ["M9", 8.58, 140.0], ["M9", 48.58, 140.0], ["M9", 88.58, 140.0], ["M9", 128.58, 140.0], ["M9", 168.58, 140.0], ["M9", 208.58, 140.0], ["M9", 248.58, 140.0], ["M9", 288.58, 140.0],
  ["M9", 8.58, 180.0], ["M9", 48.58, 180.0], ["M9", 88.58, 180.0], ["M9", 128.58, 180.0], ["M9", 168.58, 180.0], ["M9", 208.58, 180.0], ["M9", 248.58, 180.0], ["M9", 288.58, 180.0],
]
sources.VSS = [
  ["M9", 6.08, 20.0], ["M9", 46.08, 20.0], ["M9", 86.08, 20.0], ["M9", 126.08, 20.0], ["M9", 166.08, 20.0], ["M9", 206.08, 20.0], ["M9", 246.08, 20.0], ["M9", 286.08, 20.0],
  ["M9", 6.08, 60.0], ["M9", 46.08, 60.0], ["M9", 86.08, 60.0], ["M9", 126.08, 60.0], ["M9", 166.08, 60.0], ["M9", 206.08, 60.0], ["M9", 246.08, 60.0], ["M9", 286.08, 60.0],
  ["M9", 6.08, 100.0], ["M9", 46.08, 100.0], ["M9", 86.08, 100.0], ["M9", 126.08, 100.0], ["M9", 166.08, 100.0], ["M9", 206.08, 100.0], ["M9", 246.08, 100.0], ["M9", 286.08, 100.0],
  ["M9", 6.08, 140.0], ["M9", 46.08, 140.0], ["M9", 86.08, 140.0], ["M9", 126.08, 140.0], ["M9", 166.08, 140.0], ["M9", 206.08, 140.0], ["M9", 246.08, 140.0], ["M9", 286.08, 140.0],
  ["M9", 6.08, 180.0], ["M9", 46.08, 180.0], ["M9", 86.08, 180.0], ["M9", 126.08, 180.0], ["M9", 166.08, 180.0], ["M9", 206.08, 180.0], ["M9", 246.08, 180.0], ["M9", 286.08, 180.0],
]
