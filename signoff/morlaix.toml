# Top-level sign-off, 900 MHz
name = "morlaix"
include = ["signoff/morlaix.limits.toml", "power/sources.toml", "signoff/morlaix.common.toml"]

[[mode]]
name = "func"
sdc = ["constraints/morlaix.sdc"]
vars = { SPEED_GRADE = "900mhz" }

[[mode]]
name = "shift"
sdc = ["constraints/morlaix.sdc"]
vars = { SPEED_GRADE = "900mhz" }

[[mode]]
name = "off"
sdc = ["constraints/morlaix.sdc"]
vars = { SPEED_GRADE = "900mhz" }

[vars]
slice_signoff = "morlaix_slice"
