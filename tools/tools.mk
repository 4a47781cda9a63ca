# Tool commands

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export FLOW_HOME PLATFORM_DIR

SYNTH ?= gatesyn
PNR ?= laypnr
EQUIV ?= eqcheck
VIEWER ?= openroad
TIMER ?= openroad

# Threads for the large runs and for the others
# Layout results depend on the thread count, and each stage's stamp holds its
# command line, so the count is fixed here and make's command line can't change
# it: a run with another count would redo every stage with other results.
override THREADS_LARGE = 8
THREADS_SMALL ?= 4

# Layout steps take OpenROAD scripts
PNR_RUN = $(PNR) -no_init -no_splash -exit
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit

# Timing reports that must agree with sign-off
# The router's timer picks other delays than sign-off's on cells with
# state-dependent arcs (logs/paths.txt), so these run in openroad, which
# sign-off's timing runs in.
TIMER_RUN = $(TIMER) -no_init -no_splash -exit

# Liberty of a corner: $(call vt_libs,CORNER,THRESHOLDS)
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
vt_libs = $(foreach vt,$(2), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
SS_LIBS = $(call vt_libs,SS,R L SL)
TT_LIBS = $(call vt_libs,TT,R L SL)
FF_LIBS = $(call vt_libs,FF,R L SL)
SRAM_LIB = $(LIB_DIR)/fakeregfile_128x64.lib

# Cells that synthesis must not use
# Those that layout bars, and the scan flops, which are swapped in after the
# floorplan.
SYNTH_DONT_USE = $(DONT_USE_CELLS) DFFASRHQNx1_* SDF*

# Synthesis of one level: $(call synth_command,DESIGN,SDC,RTL,BLACKBOXES,LIBERTY,BY_MODULE)
SYNTH_SCRIPT = tools/synth.tcl
synth_command = env DESIGN=$(1) SYNTH_SDC=$(2) SYNTH_RTL="$(3)" SYNTH_BLACKBOX="$(4)" SYNTH_NAME_BY_MODULE=$(or $(6),0) \
  SYNTH_LIBS="$(5) $(SRAM_LIB)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
  SYNTH_OUT=build/$(1) THREADS=$(THREADS_LARGE) $(SYNTH) $(SYNTH_SCRIPT)

# Equivalence check of a netlist: $(call equivalence_command,DESIGN,NETLIST,CLOCKS,RTL,LIBERTY,BLACKBOXES)
equivalence_command = tools/equivalence.sh $(1) $(2) "$(3)" "$(5)" "$(4)" "$(6)"
