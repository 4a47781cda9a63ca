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

# One session of the path report: $(call paths_session,LEVEL,CONFIGURATION,MODE,CORNER,MACRO_LEFS,MACRO_LIB)
define paths_session
	@echo "report-paths: $(2) $(3) $(4), log in $(PATHS_OUT)/$(2)/$(3)_$(4).log"
	@rm -f $(PATHS_OUT)/$(2)/$(3)_$(4).txt
	@PATHS_LEVEL=$(1) PATHS_MODE=$(3) PATHS_CORNER=$(4) PATHS_NETLIST=build/$(1)/6_final.v \
	  PATHS_LIBS="$($(4)_PATHS_LIBS) $(6)" PATHS_LEFS="$(PATHS_LEFS) $(5)" \
	  PATHS_SIGNOFF=$(SIGNOFF_OUT)/$(2) PATHS_REPORT=$(PATHS_OUT)/$(2)/$(3)_$(4).txt \
	  timeout $(PATHS_TIMEOUT) $(TIMER_RUN) -threads $(THREADS_SMALL) scripts/paths.tcl \
	  > $(PATHS_OUT)/$(2)/$(3)_$(4).log 2>&1; \
	  status=$$?; grep "^paths:" $(PATHS_OUT)/$(2)/$(3)_$(4).log; \
	  if [ $$status -ne 0 ] || [ ! -s $(PATHS_OUT)/$(2)/$(3)_$(4).txt ]; then \
	    echo "report-paths: FAIL ($(2) $(3) $(4), exit $$status)"; exit 1; fi

endef

# Setup at SS and hold at FF of every mode of one configuration: $(call config_paths,LEVEL,CONFIGURATION,MODES,MACRO_LEFS,MACRO_LIB_PREFIX)
define config_paths
	@mkdir -p $(PATHS_OUT)/$(2)
	$(foreach mode,$(3),$(foreach corner,SS FF,$(call paths_session,$(1),$(2),$(mode),$(corner),$(4),$(if $(5),$(5)_$(corner).lib))))
	@{ echo "Worst paths of $(2)"; echo; \
	  echo "Written by scripts/paths.tcl (make report-paths) from build/$(1)/6_final.v and the"; \
	  echo "effective SDC, SPEF and reports of sign-off in $(SIGNOFF_OUT)/$(2). Times are in ps."; \
	  for mode in $(3); do for corner in SS FF; do echo; echo; cat $(PATHS_OUT)/$(2)/$${mode}_$${corner}.txt; done; done; } \
	  > $(PATHS_OUT)/$(2).txt
	@echo "report-paths: $(PATHS_OUT)/$(2).txt"

endef

# Worst setup and hold paths of both levels at every grade
report-paths:
	$(foreach name,$(SLICE_SIGNOFFS),$(call config_paths,morlaix_slice,$(name),func shift))
	$(foreach name,$(TOP_SIGNOFFS),$(call config_paths,morlaix,$(name),func shift off,$(SLICE_LEF),$(SLICE)/views/morlaix_slice))
