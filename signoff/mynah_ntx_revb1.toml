include = "signoff/mynah_ntx_revb1.limits.toml"
design = "designs/mynah_ntx_revb1.json"

[files]
synth = "build/revb1/synth/mynah_ntx.v"
def = "build/revb1/final/mynah_ntx.def"
gds = "build/revb1/final/mynah_ntx.gds"

[[mode]]
name = "func"
sdc = ["constraints/mynah_ntx.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mynah_ntx.sdc"]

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
start = "build/revb/final/mynah_ntx.def"
keep = ["base_layers", "outline", "pins", "pin_order", "ports"]
layers = ["M8", "M9", "V7", "V8"]
reason = "Rev B1 is made on rev B's released base layers, so every cell and its place, fill included, must be rev B's, and the change is made in the metal up to M7 alone on rev B's spare cells. Its die, core, ports and pin shapes, and the power grid on M8, M9 and the vias between M7 and M9, stay rev B's, which are rev A's."
