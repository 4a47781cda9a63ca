# Top-level sign-off
include = "signoff/morlaix.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/morlaix/1_synth.v"
def = "build/morlaix/6_final.def"
gds = "build/morlaix/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.v"]

[[macro]]
name = "morlaix_slice"
lef = "build/morlaix_slice/views/morlaix_slice.lef"
gds = "build/morlaix_slice/6_final.gds"
lib = { slow = "build/morlaix_slice/views/morlaix_slice_SS.lib", typical = "build/morlaix_slice/views/morlaix_slice_TT.lib", fast = "build/morlaix_slice/views/morlaix_slice_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/morlaix.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/morlaix.sdc"]

[[mode]]
name = "off"
sdc = ["constraints/morlaix.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched by placement"
