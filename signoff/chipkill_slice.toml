include = "signoff/chipkill_slice.limits.toml"
design = "design.json"

[files]
synth = "build/synth/chipkill_slice.v"
def = "build/pnr/6_final.def"
gds = "build/pnr/6_final.gds"

[[macro]]
name = "ram_1w1r_128x64"
lef = "macros/ram_1w1r_128x64.lef"
lib = { slow = "macros/ram_1w1r_128x64_ss.lib", typical = "macros/ram_1w1r_128x64_tt.lib", fast = "macros/ram_1w1r_128x64_ff.lib" }
model = ["macros/ram_1w1r_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace plain ones after the floorplan, and the chains are stitched after global placement"

[[rebuilt]]
committed = "macros/ram_1w1r_128x64*"
built = "build/views/ram_1w1r_128x64*"
