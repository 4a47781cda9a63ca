# Request slice sign-off, 1.0 GHz
name = "morlaix_slice-1ghz"
include = ["signoff/morlaix_slice-1ghz.limits.toml", "signoff/morlaix_slice.common.toml"]

# The workload runs at the grade's period
[power]
workload = "test=workload,seed=1 +period_ns=1.0"

# Port budgets: 200 ps inside for each data input and 150 ps for each
# output, the rest of the cycle for the top's wire and registers; the reset
# gets 670 ps inside
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.77]
output_ns = [0.0, 0.82]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/morlaix_slice.sdc"]
vars = { SPEED_GRADE = "1ghz" }

[[mode]]
name = "shift"
sdc = ["constraints/morlaix_slice.sdc"]
vars = { SPEED_GRADE = "1ghz" }
