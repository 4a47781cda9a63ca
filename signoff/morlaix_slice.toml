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

# Port budgets of the slice: 150 ps inside for each data pin, the rest of
# the cycle for the top's wire and registers; the reset gets 700 ps inside
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.381]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.931]
output_ns = [0.0, 0.931]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 9.27]
output_ns = [0.0, 9.82]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/morlaix_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/morlaix_slice.sdc"]

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the slice has no reset synchronizer or test mux of its own; scan_mode is a port so that the slice and top netlists keep one scan interface"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched by placement"
