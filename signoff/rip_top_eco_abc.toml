# ------------------------------------------------------------------------------
# rip_top_eco_abc.toml   Sign-off of the ECO-b top with the ECO-a-and-c partition
# ------------------------------------------------------------------------------
# The ECO-b top with the ECO-a-and-c partition: the top's netlist and layout
# are the ECO-b revision's, the stream merges the ECO-a-and-c partition (make
# route-eco-abc-top), and the top is timed by that partition's views. The
# design file is the patched copy's (make design-eco-abc), with ECO b in the
# top's RTL and ECO a and ECO c in the partition's. Every other setting is
# the ECO-b top's, as in rip_top_eco_b.toml.
include = "signoff/rip_top.limits.toml"
name    = "rip_top-eco_abc"
design  = "build/eco_abc/designs/rip_top.json"

[files]
synth = "build/eco_b/synth/rip_top.v"
def   = "build/eco_b/top/rip_top_final.def"
gds   = "build/eco_abc/top/rip_top.gds"

# As for the ECO-a top, the start is the netlist written from the final
# database of the ECO-b top, which this combination uses unchanged.
[frozen]
start  = "build/eco_b/top/rip_top_final.v"
keep   = ["ports", "netlist", "clock_tree", "logic"]
reason = "ECO a and ECO c change only the partition; the top's netlist, ports and clock tree stay those of the ECO-b top"

# ---------------------------------------------------------------- modes
# One constraint file serves both modes: it reads SIGNOFF_MODE for the clock
# periods and the scan enable's value.
[[mode]]
name = "func"
sdc  = ["constraints/rip_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rip_top.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

# The partitions' point FIFOs, placed with the partition flow's run-time
# abstract, whose M4 obstruction covers the rail ends at the pin edge.
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]
lef   = "build/rip_part/fakeregfile_128x64.lef"

# The ECO-a-and-c partition, placed four times; its views come from its layout,
# and its own run is that revision's.
[[macro]]
name   = "rip_part"
lef    = "build/eco_ac/rip_part.lef"
gds    = "build/eco_ac/rip_part.gds"
lib    = { slow = "build/eco_ac/rip_part_slow.lib", fast = "build/eco_ac/rip_part_fast.lib", typical = "build/eco_ac/rip_part_typical.lib" }
report = "build/signoff/rip_part-eco_ac/report.json"

# ---------------------------------------------------------------- port budgets
# The stream, knot and ring budgets are the specification's; the clock, reset
# and scan ports get a mid-size buffer and half the core cycle.
# In shift mode the streams, knots and ring keep their functional budgets,
# drivers and loads.
[[timing.port]]
name      = "pt*"
modes     = ["shift"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "im*"
modes     = ["shift"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "kn*"
modes     = ["shift"]
input_ns  = [0.0, 0.515]
output_ns = [0.0, 0.515]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "ring_in_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "ring_out_*"
modes     = ["shift"]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name    = "clk"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name    = "ring_clk"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name    = "rst_n"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name    = "ring_rst_n"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name       = "scan_*"
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4.0

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "the RTL wires each chain from scan_in through u_part0 to u_part3; scan flops replace the centre's flops after the floorplan and are stitched from u_part3's scan outputs to scan_out, which the RTL ties low"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where chain 7 of the centre enters and leaves the ring_clk flops"

# ---------------------------------------------------------------- resets
# Each reset pin is synchronized once, by a two-flop synchronizer on its own
# clock, and distributed from there by registers.
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
reason = "asynchronous core reset pin into u_rst_sync"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["ring_rst_n"]
reason = "asynchronous ring reset pin into u_ring_rst_sync"

# ---------------------------------------------------------------- clock crossings
# The register bridge of the top's ring node is the partitions' four-phase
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
from   = ["rst_local_n"]
reason = "centre core reset state, synchronized into the ring domain so that frames for the top node in reset are retried"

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
