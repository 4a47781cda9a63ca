# Morlaix-SIL build

# Speed grades
# One layout of each level is signed off at every grade. The 900mhz
# configurations keep their release 1.0 names, the benches run on them, and
# the layout flow closes at 1ghz, the constraints' default.
GRADES = 900mhz 1ghz
FLOW_GRADE = 1ghz
signoff_suffix_1ghz = -1ghz

# Sign-off configuration of a level at a grade: $(call signoff_name,LEVEL,GRADE)
signoff_name = $(1)$(signoff_suffix_$(2))
SLICE_SIGNOFFS = $(foreach grade,$(GRADES),$(call signoff_name,morlaix_slice,$(grade)))
TOP_SIGNOFFS = $(foreach grade,$(GRADES),$(call signoff_name,morlaix,$(grade)))

include flow/flow.mk
include scripts/checks.mk
include flow/handoff.mk
include scripts/cells.mk
include scripts/reports.mk

SIGNOFF ?= signoff
SIGNOFF_OUT = build/signoff

.PHONY: all ci ci-parts bench bench-slice mutants lock early check-floorplan model signoff signoff-slice \
  signoff-top release signoff-release

all: slice top

# One sign-off run: $(call signoff_run,CONFIGURATION,OPTIONS)
define signoff_run
	$(SIGNOFF) run signoff/$(1).toml $(2)

endef

# Specification and bench
bench:
	$(SIGNOFF) run signoff/morlaix.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/bench-morlaix

bench-slice:
	$(SIGNOFF) run signoff/morlaix_slice.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/bench-morlaix_slice

mutants:
	$(SIGNOFF) run signoff/morlaix.toml --only mutants --out $(SIGNOFF_OUT)/mutants-morlaix

# Protocol models, outside CI
model:
	$(MAKE) -C model

# Lock check of the configurations that the benches don't run
LOCK_SIGNOFFS = $(filter-out morlaix_slice morlaix,$(SLICE_SIGNOFFS) $(TOP_SIGNOFFS))

lock:
	$(foreach name,$(LOCK_SIGNOFFS),$(call signoff_run,$(name),--only lock --out $(SIGNOFF_OUT)/lock-$(name)))

# Constraints and taps before routing, at the grade that the flow closes at
early: slice-place-detail top-synth
	$(SIGNOFF) run signoff/$(call signoff_name,morlaix_slice,$(FLOW_GRADE)).toml --early $(SLICE)/3_4_place_detail.def
	$(SIGNOFF) run signoff/$(call signoff_name,morlaix,$(FLOW_GRADE)).toml --early $(TOP)/1_synth.v

check-floorplan: slice-check

# Continuous integration
# The two benches and the slice's flow run side by side, each target's
# output printed in one piece when it ends.
ci:
	$(MAKE) -j3 --output-sync=target ci-parts

ci-parts: bench bench-slice lock slice-equivalence early check-floorplan

# Full sign-off of both levels, slice first, each at 900mhz and then 1ghz
signoff-slice: slice-final
	$(foreach name,$(SLICE_SIGNOFFS),$(call signoff_run,$(name)))

signoff-top: top-final signoff-slice
	$(foreach name,$(TOP_SIGNOFFS),$(call signoff_run,$(name)))

# Sign-off of both levels, then the project's own checks
signoff: signoff-top
	$(MAKE) checks

# Release, outside CI
# Every step runs even after a miss, so that the release record holds all of
# them, and the target fails at the end if any step failed. It starts only
# from a clean work tree and an empty build folder, because the release's
# figures must come from one rebuild of the commit that it names.
RELEASE = 1.2
RELEASE_RUN ?= release-$(RELEASE)
RELEASE_LOG = build/release

# Steps of the release, in order
RELEASE_STEPS = slice-final $(foreach name,$(SLICE_SIGNOFFS),"signoff-release RELEASE_LEVEL=$(name)") \
  top-final $(foreach name,$(TOP_SIGNOFFS),"signoff-release RELEASE_LEVEL=$(name)") \
  checks "handoff HANDOFF_RUN=$(RELEASE_RUN)" check-abstract check-gds report-paths report-cells

release:
	@set -u; \
	if [ -n "$$(git status --porcelain)" ]; then \
	  echo "release: the work tree differs from commit $$(git rev-parse --short HEAD)"; exit 1; \
	fi; \
	if [ -n "$$(ls -A build/ 2>/dev/null)" ]; then \
	  echo "release: build/ is not empty; start from an empty build folder"; exit 1; \
	fi; \
	mkdir -p $(RELEASE_LOG); \
	summary=$(RELEASE_LOG)/summary.txt; \
	echo "Morlaix-SIL release $(RELEASE), run $(RELEASE_RUN), commit $$(git rev-parse HEAD)" > $$summary; \
	failed=0; \
	for step in $(RELEASE_STEPS); do \
	  start=$$(date +%s); \
	  echo "release: make $$step"; \
	  if $(MAKE) --no-print-directory $$step; then status=PASS; else status=FAIL; failed=1; fi; \
	  echo "$$status make $$step ($$(( $$(date +%s) - start )) s)" | tee -a $$summary; \
	done; \
	if [ $$failed = 0 ]; then echo "RELEASE PASS $(RELEASE_RUN)" | tee -a $$summary; \
	else echo "RELEASE FAIL $(RELEASE_RUN)" | tee -a $$summary; exit 1; fi

# The release bars of one configuration, named by RELEASE_LEVEL (morlaix_slice,
# morlaix_slice-1ghz, morlaix or morlaix-1ghz)
signoff-release:
	$(SIGNOFF) run signoff/$(RELEASE_LEVEL).toml --release
