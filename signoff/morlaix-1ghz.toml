# Top-level sign-off, 1.0 GHz
name = "morlaix-1ghz"
include = ["signoff/morlaix-1ghz.limits.toml", "power/sources.toml", "signoff/morlaix.common.toml"]

# The workload runs at the grade's period
[power]
workload = "test=workload,seed=1 +period_ns=1.0"

[[mode]]
name = "func"
sdc = ["constraints/morlaix.sdc"]
vars = { SPEED_GRADE = "1ghz" }

[[mode]]
name = "shift"
sdc = ["constraints/morlaix.sdc"]
vars = { SPEED_GRADE = "1ghz" }

[[mode]]
name = "off"
sdc = ["constraints/morlaix.sdc"]
vars = { SPEED_GRADE = "1ghz" }

[vars]
slice_signoff = "morlaix_slice-1ghz"
