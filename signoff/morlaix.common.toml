# Top-level sign-off, the part that both speed grades share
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
# the slice's sign-off at the same grade, whose power each copy counts with
report = "build/signoff/$slice_signoff/report.json"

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
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.39]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_mp_n"]
to = ["u_reset_sync_mp.u_first", "u_reset_sync_mp.u_second"]
reason = "clk_mp reset pin into its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reset_sync_reg.u_first", "u_reset_sync_reg.u_second"]
reason = "clk_reg reset pin into its two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_mp_n", "rst_reg_n"]
reason = "reset is asserted asynchronously through the synchronizer's set and clear pins and reaches every register's synchronous reset; it stays asserted until the synchronized release, so a register that samples the assertion late settles in reset one cycle later"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.load_ack", "u_config.need_config", "u_config.send_ack", "u_config.status", "u_power_sequencer.off_ack", "u_register_block.load_req", "u_register_block.off_request", "u_register_block.send_req", "u_register_block.switch_good"]
reason = "handshake requests and acknowledges, power levels and status bits, each a level from a register through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_block.shadow"]
to = ["u_config.target", "u_config.pending"]
reason = "the configuration is held stable while the four-phase send request is high, and the clk_mp side captures it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config.target"]
to = ["u_register_block.shadow"]
reason = "the clk_mp configuration is held stable during the load-back handshake, and the register block captures it only after the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched by placement"

# Stream detector at the top of the line address range
[[extra_bench]]
top = "morlaix_stream_tb"
files = ["tb/morlaix_ref_pkg.sv", "tb/morlaix_channel_model.sv", "tests/morlaix_stream_tb.sv"]
plusargs = ["+seed=1"]
