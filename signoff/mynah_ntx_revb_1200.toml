include = "signoff/mynah_ntx_revb_1200.limits.toml"
design = "designs/mynah_ntx_revb_1200.json"

# The layout folder can be pointed at another revision's build (-D layout=build/revb) to time it under
# the grade's constraints.
[vars]
layout = "build/revb1200"

[files]
synth = "$layout/synth/mynah_ntx.v"
def = "$layout/final/mynah_ntx.def"
gds = "$layout/final/mynah_ntx.gds"

[[mode]]
name = "func"
sdc = ["constraints/mynah_ntx.sdc"]
vars = { CORE_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/mynah_ntx.sdc"]
vars = { CORE_PERIOD = "833" }

[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["reset_sync.first_stage"]
reason = "The reset pin is asynchronous to both clocks. Its two-stage synchronizer on the clock mux output asserts and releases the block's reset in the selected clock's domain, in func and in shift."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The scan flip-flops are swapped in after the floorplan and the chains stitched after placement, so the RTL and the synthesized netlist tie scan_out low and leave scan_in unread."

[frozen]
start = "build/final/mynah_ntx.def"
keep = ["outline", "pins", "pin_order", "ports"]
layers = ["M8", "M9", "V7", "V8"]
reason = "The grade takes rev B's place on the chip, so its die, core, ports and pin shapes must be rev A's, and the power grid above the signal layers (M8, M9 and the vias between M7 and M9) must be rev A's wire for wire. Standard cells and the wires up to M7 may change."
