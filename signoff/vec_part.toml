include = "signoff/vec_part.limits.toml"
design = "designs/vec_part.json"

[files]
synth = "build/vec_part/1_synth.v"
def = "build/vec_part/6_final.def"
gds = "build/vec_part/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/vec_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/vec_part.sdc"]

# drivers and loads at every port
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# bank ports: 300 ps inside to the macro pins, 200 ps from the read register
[[timing.port]]
name = "bank_*"
modes = ["func", "shift"]
input_ns = [0.04, 0.67]
output_ns = [0.0, 0.77]

# operands: 250 ps inside to the collector register
[[timing.port]]
name = "opnd_*"
modes = ["func", "shift"]
input_ns = [0.04, 0.72]

# results: 200 ps from the result register
[[timing.port]]
name = "res_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.77]

# ring: 40% of the ring period inside, since partitions pass the ring
# between their own pins and the top's wire needs the rest
[[timing.port]]
name = "ring_in*"
modes = ["func", "shift"]
input_pct = [0.0, 60.0]

[[timing.port]]
name = "ring_out*"
modes = ["func", "shift"]
output_pct = [0.0, 60.0]

# resets and scan: half the period inside, the rest for the top
[[timing.port]]
name = "*_rst_n"
modes = ["func", "shift"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.sv"]

# ring node handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.acknowledge", "u_ring_node.loaded"]
reason = "four-phase handshake: request into the core, acknowledge and loaded back to the ring, each through a two-flop synchronizer; the ring side starts one only from the third ring edge after its reset, and the core side serves only from the third core edge after both resets, so no level left from before a reset or from power-up is served"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_node.u_ring_reset_sync.meta"]
reason = "the ring reset into the core domain through a two-flop synchronizer: while it is low the core side of the handshake serves nothing and clears its acknowledge, as the ring side clears its request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_ctrl"]
to = ["u_ring_node.ctrl"]
reason = "held in the ring domain from the request until the acknowledge falls, and never loaded during a ring reset; the core copy loads on the synchronized request once both resets have ended"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.snapshot"]
to = ["u_ring_node.status_copy"]
reason = "held in the core domain while the acknowledge is high; the ring copy loads on the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched during layout; the RTL ties scan_out low"
