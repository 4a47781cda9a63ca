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

# Timing of the flattened hierarchy at SS and FF, at every grade
# Each grade reads the parasitics of its own sign-off runs. Every grade runs
# even after a miss, and the target fails if any grade failed.
FLAT_GRADES ?= $(GRADES)

# One grade: $(call flat_timing,GRADE)
flat_timing = $(CHECK_ENV) SPEED_GRADE=$(1) FLAT_TOOL="$(PNR_RUN)" FLAT_OUT=build/checks/flat_timing/$(1) \
  TOP_NETLIST=$(TOP)/$(CHECK_STAGE).v SLICE_NETLIST=$(SLICE)/$(CHECK_STAGE).v \
  TOP_SIGNOFF=$(SIGNOFF_OUT)/$(call signoff_name,morlaix,$(1)) \
  SLICE_SIGNOFF=$(SIGNOFF_OUT)/$(call signoff_name,morlaix_slice,$(1)) scripts/flat_timing

check-flat-timing:
	@failed=""; \
	$(foreach grade,$(FLAT_GRADES),$(call flat_timing,$(grade)) || failed="$$failed $(grade)"; ) \
	if [ -n "$$failed" ]; then echo "check-flat-timing: FAIL at$$failed"; exit 1; fi; \
	echo "check-flat-timing: PASS at $(FLAT_GRADES)"

# Channels, clock figures, and the floorplan check of both levels
# Clock skew and latency are figures of the one layout, which every grade's
# sign-off measures alike, so they come from the 900mhz report.
check-targets:
	CHECK_LEVEL=slice CHECK_DEF=$(SLICE)/$(CHECK_STAGE).def \
	  $(FLOORPLAN_CHECK)
	CHECK_LEVEL=top CHECK_DEF=$(TOP)/$(CHECK_STAGE).def MACRO_LEFS=$(SLICE_LEF) \
	  $(FLOORPLAN_CHECK)
	$(CHECK_ENV) SLICE_REPORT=$(SIGNOFF_OUT)/morlaix_slice/report.json \
	  timeout $(CHECK_TIMEOUT) $(PNR_RUN) scripts/targets.tcl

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
