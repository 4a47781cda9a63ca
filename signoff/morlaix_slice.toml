# Request slice sign-off, 900 MHz
name = "morlaix_slice"
include = ["signoff/morlaix_slice.limits.toml", "signoff/morlaix_slice.common.toml"]

# Port budgets: 200 ps inside for each data input and 150 ps for each
# output, the rest of the cycle for the top's wire and registers; the reset
# gets 670 ps inside
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.411]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.881]
output_ns = [0.0, 0.931]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/morlaix_slice.sdc"]
vars = { SPEED_GRADE = "900mhz" }

[[mode]]
name = "shift"
sdc = ["constraints/morlaix_slice.sdc"]
vars = { SPEED_GRADE = "900mhz" }
