# Reports on the final layouts

REPORTS_OUT = build/reports
PATHS_OUT = $(REPORTS_OUT)/paths
PATHS_TIMEOUT ?= 1800
PATHS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SS_PATHS_LIBS = $(SS_LIBS) $(SRAM_LIB)
FF_PATHS_LIBS = $(FF_LIBS) $(SRAM_LIB)

.PHONY: report-paths

# One session of the path report: $(call paths_session,LEVEL,MODE,CORNER,MACRO_LEFS,MACRO_LIB)
define paths_session
	@echo "report-paths: $(1) $(2) $(3), log in $(PATHS_OUT)/$(1)/$(2)_$(3).log"
	@rm -f $(PATHS_OUT)/$(1)/$(2)_$(3).txt
	@PATHS_LEVEL=$(1) PATHS_MODE=$(2) PATHS_CORNER=$(3) PATHS_NETLIST=build/$(1)/6_final.v \
	  PATHS_LIBS="$($(3)_PATHS_LIBS) $(5)" PATHS_LEFS="$(PATHS_LEFS) $(4)" \
	  PATHS_SIGNOFF=$(SIGNOFF_OUT)/$(1) PATHS_REPORT=$(PATHS_OUT)/$(1)/$(2)_$(3).txt \
	  timeout $(PATHS_TIMEOUT) $(TIMER_RUN) -threads $(THREADS_SMALL) scripts/paths.tcl \
	  > $(PATHS_OUT)/$(1)/$(2)_$(3).log 2>&1; \
	  status=$$?; grep "^paths:" $(PATHS_OUT)/$(1)/$(2)_$(3).log; \
	  if [ $$status -ne 0 ] || [ ! -s $(PATHS_OUT)/$(1)/$(2)_$(3).txt ]; then \
	    echo "report-paths: FAIL ($(1) $(2) $(3), exit $$status)"; exit 1; fi

endef

# Setup at SS and hold at FF of every mode of one level: $(call level_paths,LEVEL,MODES,MACRO_LEFS,MACRO_LIB_PREFIX)
define level_paths
	@mkdir -p $(PATHS_OUT)/$(1)
	$(foreach mode,$(2),$(foreach corner,SS FF,$(call paths_session,$(1),$(mode),$(corner),$(3),$(if $(4),$(4)_$(corner).lib))))
	@{ echo "Worst paths of $(1)"; echo; \
	  echo "Written by scripts/paths.tcl (make report-paths) from build/$(1)/6_final.v and the"; \
	  echo "effective SDC, SPEF and reports of sign-off in $(SIGNOFF_OUT)/$(1). Times are in ps."; \
	  for mode in $(2); do for corner in SS FF; do echo; echo; cat $(PATHS_OUT)/$(1)/$${mode}_$${corner}.txt; done; done; } \
	  > $(PATHS_OUT)/$(1).txt
	@echo "report-paths: $(PATHS_OUT)/$(1).txt"

endef

# Worst setup and hold paths of both levels
report-paths:
	$(call level_paths,morlaix_slice,func shift)
	$(call level_paths,morlaix,func shift off,$(SLICE_LEF),$(SLICE)/views/morlaix_slice)
