# Request slice sign-off, the part that both speed grades share
design = "designs/morlaix_slice.json"

[files]
synth = "build/morlaix_slice/1_synth.v"
def = "build/morlaix_slice/6_final.def"
gds = "build/morlaix_slice/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.v"]

# Port budgets in shift, at the 10 ns shift period: the shares of func
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 9.3]
output_ns = [0.0, 9.82]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the slice has no reset synchronizer or test mux of its own; scan_mode is a port so that the slice and top netlists keep one scan interface"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched by placement"
