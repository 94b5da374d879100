# The specification's 1.0625 GHz targets on release 2.4's layout: the
# layout signed off at the 1.2 GHz grade (holbeach_atc_fast_spares.toml),
# timed and simulated again at 941 ps with release 1.0's constraints. The
# sources are release 1.1's patched copy, as in every release since.
include = "signoff/holbeach_atc.limits.toml"
design = "build/fast_spares/design_base.json"
# The routed constraints audit of releases 1.0 and 1.1 took about 2.1 hours
# over 1,006 ports, so every time-out is five times the default.
patience = 5

[vars]
layout = "build/fast_spares/flow/results/asap7/holbeach_atc/eco"
synth = "build/fast_spares/flow/synth/holbeach_atc.v"

[files]
synth = "$synth"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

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
