# Morlaix-SIL build

include flow/flow.mk
include scripts/checks.mk
include flow/handoff.mk
include scripts/cells.mk
include scripts/reports.mk

SIGNOFF ?= signoff
SIGNOFF_OUT = build/signoff

.PHONY: all ci ci-parts bench bench-slice mutants early check-floorplan model signoff signoff-slice signoff-top \
  release signoff-release

all: slice top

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

# Constraints and taps before routing
early: slice-place-detail top-synth
	$(SIGNOFF) run signoff/morlaix_slice.toml --early $(SLICE)/3_4_place_detail.def
	$(SIGNOFF) run signoff/morlaix.toml --early $(TOP)/1_synth.v

check-floorplan: slice-check

# Continuous integration
# The two benches and the slice's flow run side by side, each target's
# output printed in one piece when it ends.
ci:
	$(MAKE) -j3 --output-sync=target ci-parts

ci-parts: bench bench-slice slice-equivalence early check-floorplan

# Full sign-off of both levels, slice first
signoff-slice: slice-final
	$(SIGNOFF) run signoff/morlaix_slice.toml

signoff-top: top-final signoff-slice
	$(SIGNOFF) run signoff/morlaix.toml

# Sign-off of both levels, then the project's own checks
signoff: signoff-top
	$(MAKE) checks

# Release, outside CI
# Every step runs even after a miss, so that the release record holds all of
# them, and the target fails at the end if any step failed. It starts only
# from a clean work tree and an empty build folder, because the release's
# figures must come from one rebuild of the commit that it names.
RELEASE = 1.0
RELEASE_RUN ?= release-$(RELEASE)
RELEASE_LOG = build/release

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
	for step in slice-final "signoff-release RELEASE_LEVEL=morlaix_slice" top-final "signoff-release RELEASE_LEVEL=morlaix" \
	    checks "handoff HANDOFF_RUN=$(RELEASE_RUN)" check-abstract report-paths report-cells; do \
	  start=$$(date +%s); \
	  echo "release: make $$step"; \
	  if $(MAKE) --no-print-directory $$step; then status=PASS; else status=FAIL; failed=1; fi; \
	  echo "$$status make $$step ($$(( $$(date +%s) - start )) s)" | tee -a $$summary; \
	done; \
	if [ $$failed = 0 ]; then echo "RELEASE PASS $(RELEASE_RUN)" | tee -a $$summary; \
	else echo "RELEASE FAIL $(RELEASE_RUN)" | tee -a $$summary; exit 1; fi

# The release bars of one level, RELEASE_LEVEL=morlaix_slice or morlaix
signoff-release:
	$(SIGNOFF) run signoff/$(RELEASE_LEVEL).toml --release
