# Top-level sign-off
include = ["signoff/morlaix.limits.toml", "power/sources.toml"]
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

# Drive and load of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan ports at speed: the chains are idle, so 10% of the period stands
# outside; in shift 40% of the 10 ns period
[[timing.port]]
name = "scan_*"
modes = ["func", "off"]
input_ns = [0.0, 0.111]
output_ns = [0.0, 0.111]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.39]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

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
