# Project checks beyond sign-off

# The stage of both levels' databases and netlists
CHECK_STAGE ?= 6_final
CHECK_ENV = STAGE=$(CHECK_STAGE) PLATFORM_DIR=$(PLATFORM_DIR)

# Time limit of one Tcl check, in seconds
CHECK_TIMEOUT ?= 3600

# Floorplan check of one level, given CHECK_LEVEL and CHECK_DEF
FLOORPLAN_CHECK = timeout $(CHECK_TIMEOUT) $(PNR_RUN) scripts/floorplan_check.tcl

.PHONY: checks check-upf check-clamps check-power-sim check-bist-sim check-scan-sim \
  check-flat-timing check-targets check-abstract check-gds

checks: check-upf check-clamps check-power-sim check-bist-sim check-scan-sim \
  check-flat-timing check-targets

# Power intent, read by the router on each level
check-upf:
	CHECK_LEVEL=slice $(CHECK_ENV) timeout $(CHECK_TIMEOUT) $(PNR_RUN) scripts/upf_check.tcl
	CHECK_LEVEL=top $(CHECK_ENV) timeout $(CHECK_TIMEOUT) $(PNR_RUN) scripts/upf_check.tcl

# Every slice output passes its clamp
check-clamps:
	$(CHECK_ENV) timeout $(CHECK_TIMEOUT) $(PNR_RUN) scripts/clamp_check.tcl

# Gate-level simulations of both netlists
check-power-sim:
	$(CHECK_ENV) scripts/power_sim

check-bist-sim:
	$(CHECK_ENV) scripts/bist_sim

check-scan-sim:
	$(CHECK_ENV) scripts/scan_sim

# Timing of the flattened hierarchy at SS and FF
check-flat-timing:
	$(CHECK_ENV) FLAT_TOOL="$(PNR_RUN)" SIGNOFF_OUT=$(SIGNOFF_OUT) scripts/flat_timing

# Channels, clock figures, and the floorplan check of both levels
check-targets:
	CHECK_LEVEL=slice CHECK_DEF=$(SLICE)/$(CHECK_STAGE).def \
	  $(FLOORPLAN_CHECK)
	CHECK_LEVEL=top CHECK_DEF=$(TOP)/$(CHECK_STAGE).def MACRO_LEFS=$(SLICE_LEF) \
	  $(FLOORPLAN_CHECK)
	$(CHECK_ENV) timeout $(CHECK_TIMEOUT) $(PNR_RUN) scripts/targets.tcl

# The top's hand-off abstract against its keep-out
# It reads the LEF that make handoff writes, so it stays out of the checks
# list. ABSTRACT_LEF can name another abstract.
ABSTRACT_LEF ?= $(HANDOFF_TOP)/morlaix.lef

check-abstract:
	$(CHECK_ENV) ABSTRACT_LEF=$(ABSTRACT_LEF) timeout $(CHECK_TIMEOUT) $(PNR_RUN) scripts/abstract_check.tcl

# The top's hand-off GDS against its keep-out
# Like the abstract, it is read from make handoff's folder and stays out of
# the checks list. CHECK_GDS can name another GDS.
CHECK_GDS ?= $(HANDOFF_TOP)/morlaix.gds
PYTHON_EXE ?= python3

check-gds:
	PLATFORM_DIR=$(PLATFORM_DIR) CHECK_GDS=$(CHECK_GDS) timeout $(CHECK_TIMEOUT) $(PYTHON_EXE) scripts/gds_check.py
