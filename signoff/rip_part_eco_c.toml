# ------------------------------------------------------------------------------
# rip_part_eco_c.toml   Sign-off of the partition's ECO-c revision
# ------------------------------------------------------------------------------
# The same locked limits as the base. The design file is the patched copy's
# (make design-eco-c), and the layout is the metal-only ECO stage on the
# frozen partition (make route-eco-c). Every setting below the files is the
# base's, as in rip_part.toml.
include = ["signoff/rip_part.limits.toml", "signoff/rip_part_eco_c.frozen.toml"]
name    = "rip_part-eco_c"
design  = "build/eco_c/designs/rip_part.json"

[files]
synth = "build/eco_c/synth/rip_part.v"
def   = "build/eco_c/rip_part_final.def"
gds   = "build/eco_c/rip_part.gds"

# ---------------------------------------------------------------- modes
# One constraint file serves both modes: it reads SIGNOFF_MODE for the clock
# periods and the scan enable's value.
[[mode]]
name = "func"
sdc  = ["constraints/rip_part.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rip_part.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

# The flow places the register file with a run-time copy of its abstract whose
# M4 obstruction covers the rail ends at the pin edge, as the SRAM's does.
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]
lef   = "build/rip_part/fakeregfile_128x64.lef"

# ---------------------------------------------------------------- port budgets
# The top's channel adds 40 ps to the neighbours' 375 ps on the streams, and
# each side of a pose, request, reset or scan path gets half the core cycle.
[[timing.port]]
name      = "pt_*"
input_ns  = [0.0, 0.415]
output_ns = [0.0, 0.415]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "im_*"
input_ns  = [0.0, 0.415]
output_ns = [0.0, 0.415]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name       = "pose_*"
input_pct  = [0.0, 50.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4.0

[[timing.port]]
name       = "preq_*"
output_pct = [0.0, 50.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4.0

[[timing.port]]
name       = "rst_n"
input_pct  = [0.0, 50.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4.0

[[timing.port]]
name       = "scan_*"
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4.0

[[timing.port]]
name      = "ring_in_*"
input_ns  = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "ring_out_*"
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "ring_rst_n"
input_ns  = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name    = "clk"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name    = "ring_clk"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the flops after the floorplan and are stitched into eight chains after global placement; the RTL ties scan_out low"

[[allow]]
what   = "unread_input"
names  = ["pt_tdata[62]"]
reason = "bit 62 carries nothing in a header or a point beat; the FIFO keeps bits 61 to 0 with the header flag from bit 63"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where chain 7 enters and leaves the ring_clk flops"

# ---------------------------------------------------------------- clock crossings
# The register bridge between the ring and the core domain is a four-phase
# handshake: request and acknowledge pass two-flop synchronizers, and the data
# stay in holding registers while the handshake is in progress.
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.u_bridge.request"]
reason = "bridge request from the ring side, synchronized into the core domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.u_bridge.acknowledge"]
reason = "bridge acknowledge from the core side, synchronized into the ring domain"

[[crossing]]
scheme = "synchroniser"
from   = ["core_rst_n"]
reason = "core reset state, synchronized into the ring domain so that frames for a node in reset are retried"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.u_bridge.hold_write", "u_ring_node.u_bridge.hold_addr", "u_ring_node.u_bridge.hold_data"]
reason = "loaded before the request rises and held until the acknowledge falls; the core uses them only in its access state, which follows the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.u_bridge.core_read_data"]
reason = "loaded before the acknowledge rises and held while it is high; the ring side takes it only on the synchronized acknowledge"

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["scan_lockup_*"]
reason = "in shift mode both clocks come from one 10 ns tester clock, and each lockup latch holds the bit for the half cycle that the other domain's edge may lag"
