# Morlaix-SIL build

include flow/flow.mk
include scripts/checks.mk
include flow/handoff.mk

SIGNOFF ?= signoff
SIGNOFF_OUT = build/signoff

.PHONY: all ci ci-parts bench bench-slice mutants early check-floorplan model signoff signoff-slice signoff-top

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
