include = "signoff/mynah_ntx_s8.limits.toml"
design = "designs/mynah_ntx_s8.json"

[files]
synth = "build/s8/synth/mynah_ntx.v"
def = "build/s8/final/mynah_ntx.def"
gds = "build/s8/final/mynah_ntx.gds"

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
