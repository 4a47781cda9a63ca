# Hand-off views

HANDOFF = build/handoff
HANDOFF_STAGES = $(HANDOFF)/stages
HANDOFF_SLICE = $(HANDOFF)/morlaix_slice
HANDOFF_TOP = $(HANDOFF)/morlaix
HANDOFF_STAGE = 6_final
HANDOFF_CORNERS = SS TT FF
SLICE_MODES = func shift
TOP_MODES = func shift off

# Sessions of the hand-off stages
# They take the smaller thread count, since they only read the final stage.
SLICE_HANDOFF_ENV = $(SLICE_ENV) STAGE=$(HANDOFF_STAGE) THREADS=$(THREADS_SMALL)
TOP_HANDOFF_ENV = $(TOP_ENV) STAGE=$(HANDOFF_STAGE) THREADS=$(THREADS_SMALL)

# Copy one file: $(call handoff_copy,STAGE,SOURCE,TARGET)
handoff_copy = $(RUN_STAGE) $(HANDOFF_STAGES) $(1) "$(3)" "$(2)" cp $(2) $(3)

# List the files of each level for the manifest
# Every file serves both speed grades but the SDC, which is written for each
# mode and grade (morlaix.func.1ghz.sdc).
handoff_sdcs = $(foreach mode,$(1),$(GRADES:%=.$(mode).%.sdc))
HANDOFF_SLICE_FILES = $(addprefix $(HANDOFF_SLICE)/morlaix_slice, .gds .lef $(HANDOFF_CORNERS:%=_%.lib) .v .spef \
  $(call handoff_sdcs,$(SLICE_MODES)) .upf)
HANDOFF_TOP_FILES = $(addprefix $(HANDOFF_TOP)/morlaix, .gds .lef $(HANDOFF_CORNERS:%=_%.lib) .v .spef \
  $(call handoff_sdcs,$(TOP_MODES)) .upf _bumps.csv)

# Release label of every hand-off file
# The tools write into the raw folders, and each file is copied from there
# with a first comment that names the release, the run and the commit, and
# for an SDC its speed grade. The label is part of the copy's command line,
# so a new run name or commit relabels every file while the raw files stay.
HANDOFF_RUN ?= unnamed
HANDOFF_RAW = $(HANDOFF_STAGES)/raw
RAW_SLICE = $(HANDOFF_RAW)/morlaix_slice
RAW_TOP = $(HANDOFF_RAW)/morlaix
HANDOFF_COMMIT = $(shell git rev-parse HEAD)$(if $(shell git status --porcelain),+changes)
HANDOFF_LABEL = Morlaix-SIL release $(RELEASE), run $(HANDOFF_RUN), commit $(HANDOFF_COMMIT)

# Label the files of one level: $(call handoff_label,FILES)
handoff_label = for file in $(1); do \
  raw=$(HANDOFF_RAW)/$${file\#$(HANDOFF)/}; \
  label="$(HANDOFF_LABEL)"; \
  case $$file in *.sdc) grade=$${file%.sdc}; label="$$label, speed grade $${grade\#\#*.}" ;; esac; \
  $(RUN_STAGE) $(HANDOFF_STAGES) label_$$(basename $$file) "$$file" "$$raw flow/label_view.sh" \
    flow/label_view.sh $$raw $$file "$$label" || exit 1; \
done

.PHONY: handoff handoff-slice handoff-top

# Collect the slice
# Its abstract and timing views are the ones that the top was built with.
handoff-slice: slice-gds slice-views
	@mkdir -p $(HANDOFF_SLICE) $(RAW_SLICE)
	@$(call handoff_copy,slice_gds,$(SLICE)/6_final.gds,$(RAW_SLICE)/morlaix_slice.gds)
	@$(call handoff_copy,slice_lef,$(SLICE_LEF),$(RAW_SLICE)/morlaix_slice.lef)
	@for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_copy,slice_lib_$$corner,$(SLICE)/views/morlaix_slice_$$corner.lib,$(RAW_SLICE)/morlaix_slice_$$corner.lib) \
	    || exit 1; \
	done
	@$(call handoff_copy,slice_netlist,$(SLICE)/$(HANDOFF_STAGE).v,$(RAW_SLICE)/morlaix_slice.v)
	@$(RUN_STAGE) $(HANDOFF_STAGES) slice_spef "$(RAW_SLICE)/morlaix_slice.spef" \
	  "$(SLICE)/$(HANDOFF_STAGE).odb flow/write_spef.tcl flow/common.tcl" \
	  env $(SLICE_HANDOFF_ENV) SPEF_FILE=$(RAW_SLICE)/morlaix_slice.spef \
	  $(PNR_RUN) flow/write_spef.tcl
	@for grade in $(GRADES); do for mode in $(SLICE_MODES); do \
	  $(RUN_STAGE) $(HANDOFF_STAGES) slice_sdc_$${mode}_$$grade "$(RAW_SLICE)/morlaix_slice.$$mode.$$grade.sdc" \
	    "$(SLICE)/$(HANDOFF_STAGE).odb $(SLICE_SDC) flow/write_sdc.tcl flow/common.tcl" \
	    env $(SLICE_HANDOFF_ENV) MODE=$$mode SPEED_GRADE=$$grade SDC_OUT=$(RAW_SLICE)/morlaix_slice.$$mode.$$grade.sdc \
	    $(PNR_RUN) flow/write_sdc.tcl || exit 1; \
	done; done
	@$(call handoff_copy,slice_upf,upf/morlaix_slice.upf,$(RAW_SLICE)/morlaix_slice.upf)
	@$(call handoff_label,$(HANDOFF_SLICE_FILES))

# Collect the top
# Each corner's view is written in a session of its own, with the slice's
# view of the same corner.
TOP_VIEW_INPUTS = $(TOP)/$(HANDOFF_STAGE).odb flow/top/write_views.tcl flow/common.tcl flow/corners.tcl $(TOP_SDC)
TOP_VIEW_ENV = $(TOP_HANDOFF_ENV) VIEWS_DIR=$(RAW_TOP)

handoff-top: top-gds
	@mkdir -p $(HANDOFF_TOP) $(RAW_TOP)
	@$(call handoff_copy,top_gds,$(TOP)/6_final.gds,$(RAW_TOP)/morlaix.gds)
	@$(RUN_STAGE) $(HANDOFF_STAGES) top_views_SS "$(RAW_TOP)/morlaix_SS.lib $(RAW_TOP)/morlaix.lef" \
	  "$(TOP_VIEW_INPUTS) $(SLICE_LIB_SS) flow/top/write_abstract.tcl" \
	  env $(TOP_VIEW_ENV) CORNER=SS $(PNR_RUN) flow/top/write_views.tcl
	@$(RUN_STAGE) $(HANDOFF_STAGES) top_views_TT "$(RAW_TOP)/morlaix_TT.lib" \
	  "$(TOP_VIEW_INPUTS) $(SLICE)/views/morlaix_slice_TT.lib" \
	  env $(TOP_VIEW_ENV) LIBS="$(TT_LIBS) $(SRAM_LIB) $(SLICE)/views/morlaix_slice_TT.lib" CORNER=TT \
	  $(PNR_RUN) flow/top/write_views.tcl
	@$(RUN_STAGE) $(HANDOFF_STAGES) top_views_FF "$(RAW_TOP)/morlaix_FF.lib" \
	  "$(TOP_VIEW_INPUTS) $(SLICE)/views/morlaix_slice_FF.lib" \
	  env $(TOP_VIEW_ENV) LIBS="$(FF_LIBS) $(SRAM_LIB) $(SLICE)/views/morlaix_slice_FF.lib" CORNER=FF \
	  $(PNR_RUN) flow/top/write_views.tcl
	@$(call handoff_copy,top_netlist,$(TOP)/$(HANDOFF_STAGE).v,$(RAW_TOP)/morlaix.v)
	@$(RUN_STAGE) $(HANDOFF_STAGES) top_spef "$(RAW_TOP)/morlaix.spef" \
	  "$(TOP)/$(HANDOFF_STAGE).odb flow/write_spef.tcl flow/common.tcl" \
	  env $(TOP_HANDOFF_ENV) SPEF_FILE=$(RAW_TOP)/morlaix.spef \
	  $(PNR_RUN) flow/write_spef.tcl
	@for grade in $(GRADES); do for mode in $(TOP_MODES); do \
	  $(RUN_STAGE) $(HANDOFF_STAGES) top_sdc_$${mode}_$$grade "$(RAW_TOP)/morlaix.$$mode.$$grade.sdc" \
	    "$(TOP)/$(HANDOFF_STAGE).odb $(TOP_SDC) $(SLICE_LIB_SS) flow/write_sdc.tcl flow/common.tcl" \
	    env $(TOP_HANDOFF_ENV) MODE=$$mode SPEED_GRADE=$$grade SDC_OUT=$(RAW_TOP)/morlaix.$$mode.$$grade.sdc \
	    $(PNR_RUN) flow/write_sdc.tcl || exit 1; \
	done; done
	@$(call handoff_copy,top_upf,upf/morlaix.upf,$(RAW_TOP)/morlaix.upf)
	@$(call handoff_copy,top_bumps,power/bumps.csv,$(RAW_TOP)/morlaix_bumps.csv)
	@$(call handoff_label,$(HANDOFF_TOP_FILES))

# Write the manifest
# It lists exactly the files above, and stops on any other file in the two
# folders, which an older hand-off may have left.
handoff: handoff-slice handoff-top
	@set -e; \
	printf '%s\n' $(HANDOFF_SLICE_FILES) $(HANDOFF_TOP_FILES) | LC_ALL=C sort > $(HANDOFF_STAGES)/files.expected; \
	find $(HANDOFF_SLICE) $(HANDOFF_TOP) -type f | LC_ALL=C sort > $(HANDOFF_STAGES)/files.found; \
	if ! diff $(HANDOFF_STAGES)/files.expected $(HANDOFF_STAGES)/files.found; then \
	  echo "handoff: the folders differ from the list of hand-off files (< missing, > not expected)"; \
	  exit 1; \
	fi; \
	commit=$$(git rev-parse HEAD); \
	changed=$$(git status --porcelain); \
	{ \
	  echo "Morlaix-SIL release $(RELEASE) hand-off files, written by make handoff"; \
	  echo "run $(HANDOFF_RUN)"; \
	  echo "commit $$commit"; \
	  echo "label in the first line of every file but the GDS and CSV: $(HANDOFF_LABEL)"; \
	  echo "(an SDC's label adds its speed grade)"; \
	  if [ -n "$$changed" ]; then \
	    echo "work tree differs from the commit in:"; \
	    echo "$$changed" | sed 's/^/  /'; \
	  fi; \
	  echo; \
	  echo "One layout serves both speed grades. Each SDC serves one grade, with the clk_mp period"; \
	  echo "of its create_clock in ps, and every other file serves both."; \
	  for file in $(filter %.sdc,$(HANDOFF_SLICE_FILES) $(HANDOFF_TOP_FILES)); do \
	    period=$$(sed -n 's/^create_clock -name clk_mp -period \([0-9.]*\) .*/\1/p' $$file); \
	    if [ -z "$$period" ]; then echo "handoff: no clk_mp clock in $$file" >&2; exit 1; fi; \
	    grade=$${file%.sdc}; \
	    printf '  %-46s %-7s clk_mp %s\n' $${file#$(HANDOFF)/} $${grade##*.} $$period; \
	  done; \
	  echo; \
	  (cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$(HANDOFF_SLICE_FILES) $(HANDOFF_TOP_FILES))); \
	} > $(HANDOFF)/MANIFEST.txt.new; \
	mv $(HANDOFF)/MANIFEST.txt.new $(HANDOFF)/MANIFEST.txt; \
	echo "handoff: $(words $(HANDOFF_SLICE_FILES) $(HANDOFF_TOP_FILES)) files listed in $(HANDOFF)/MANIFEST.txt"
