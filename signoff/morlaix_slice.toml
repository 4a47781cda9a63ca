# Request slice sign-off
include = "signoff/morlaix_slice.limits.toml"
design = "designs/morlaix_slice.json"

[files]
synth = "build/morlaix_slice/1_synth.v"
def = "build/morlaix_slice/6_final.def"
gds = "build/morlaix_slice/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/morlaix_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/morlaix_slice.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched by placement"
