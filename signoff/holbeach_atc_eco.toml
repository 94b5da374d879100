# Release 1.1: the release 1.0 layout with the AXI4-Lite error responses
# added by a functional ECO. Entries are those of release 1.0 but where the
# change makes one untrue; the sources are the patched copy that make builds.
include = "signoff/holbeach_atc.limits.toml"
design = "build/eco/src/design.json"
# The routed constraints audit reaches about 230 ports in 35 minutes (r12);
# 1,006 ports need about 2.5 hours, so every time-out is five times the default.
patience = 5

[files]
synth = "build/eco/synth/holbeach_atc.v"
def = "build/flow/results/asap7/holbeach_atc/release_1_1/6_final.def"
gds = "build/flow/results/asap7/holbeach_atc/release_1_1/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/holbeach_atc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/holbeach_atc_shift.sdc"]

# Memories
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan flops are swapped in and the 16 chains stitched after the floorplan"

# Asynchronous reset inputs
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_dev_n", "rst_sec_n"]
modes = ["func"]
reason = "outside reset pins, synchronized into each domain"

# Port budgets the specification gives but the locked entries leave out
# The phase outputs are clk_core ports to the TLP neighbour (architecture,
# clocks): 380 ps of the cycle outside, like the other abutting ports.
[[timing.port]]
name = ["dev_phase", "sec_phase"]
modes = ["func"]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Abutting neighbours
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Netlist structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from a slower clock tree into a faster one"

[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]", "tlp_tx_t"]
reason = "the AXI4-Lite slave answers only OKAY and SLVERR, and every TLP the block sends carries the IDE T bit"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]", "tlp_rx_data"]
reason = "registers are word-aligned, and the receive beat's bits outside the fields of a Translation Completion or Invalidate Request are not used"

# clk_core in shift mode clocks the divider registers alone
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.02823]

# The ECO against release 1.0's final layout
[frozen]
start = "build/flow/results/asap7/holbeach_atc/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
except = [
  "u_csr/write_error*",  # new response registers, sinks added to a clk_dev leaf
  "u_csr/read_error*",
  "eco11_*",             # gates of their fan-in cones
  "_145504__18",         # tie cells that drove axil_bresp[1] and axil_rresp[1]
  "_145506__20",
  "axil_bresp[1]",       # outputs now driven by the response registers
  "axil_rresp[1]",
]
reason = "release 1.1 adds the write and read response registers and their fan-in cones, and removes the tie cells that held axil_bresp[1] and axil_rresp[1] low"

# ECO targets, set from the round's plan in its run record
[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "cells_removed"
max = 2

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 120
