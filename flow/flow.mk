# Layout flow stages

include tools/tools.mk

RUN_STAGE = flow/run_stage.sh

# Cells that layout must not use
# As in synthesis, less the scan flops, which the swap brings in.
DONT_USE_CELLS = DFFHQx4_* DFFLQx4_* DHL* DLL* ICG* *x1p*_ASAP7* *xp*_ASAP7*

# Slice
SLICE = build/morlaix_slice
SLICE_SDC = constraints/morlaix_slice.sdc
SLICE_RTL = rtl/morlaix_slice.v $(filter-out rtl/morlaix_slice.v,$(wildcard rtl/slice_*.v)) \
  rtl/cell_sram.v rtl/cell_clock_gate.v
SLICE_ENV = DESIGN=morlaix_slice BUILD_DIR=$(SLICE) SDC_FILE=$(SLICE_SDC) FLOW_DIR=flow MAX_ROUTING_LAYER=M6 \
  LIBS="$(SS_LIBS) $(SRAM_LIB)" DONT_USE_CELLS="$(DONT_USE_CELLS)" THREADS=$(THREADS_LARGE)
SLICE_COMMON = flow/common.tcl $(SLICE_SDC) flow/slice/pins.tcl

# One layout stage: $(call layout_stage,FOLDER,STAGE,SCRIPT,INPUTS,ENVIRONMENT)
layout_stage = $(RUN_STAGE) $(1) $(2) "$(1)/$(2).odb $(1)/$(2).def" "$(4) $(3)" \
  env $(5) $(PNR_RUN) $(3)

.PHONY: slice slice-synth slice-floorplan slice-power-grid slice-scan-swap \
  slice-place-initial slice-scan-stitch slice-place-global slice-place-detail \
  slice-picture slice-check slice-netlist slice-equivalence slice-views

slice: slice-place-detail slice-picture slice-check

slice-synth:
	@mkdir -p $(SLICE)
	@$(RUN_STAGE) $(SLICE) 1_synth "$(SLICE)/1_synth.v" \
	  "$(SLICE_RTL) $(SLICE_SDC) $(SYNTH_SCRIPT)" \
	  $(call synth_command,morlaix_slice,$(SLICE_SDC),$(SLICE_RTL),,$(SS_LIBS))

slice-floorplan: slice-synth
	@$(call layout_stage,$(SLICE),2_1_floorplan,flow/slice/floorplan.tcl,\
	  $(SLICE)/1_synth.v $(SLICE_COMMON),$(SLICE_ENV))

slice-power-grid: slice-floorplan
	@$(call layout_stage,$(SLICE),2_2_power_grid,flow/slice/power_grid.tcl,\
	  $(SLICE)/2_1_floorplan.odb $(SLICE_COMMON),$(SLICE_ENV))

slice-scan-swap: slice-power-grid
	@$(call layout_stage,$(SLICE),2_3_scan_swap,flow/slice/scan_swap.tcl,\
	  $(SLICE)/2_2_power_grid.odb flow/scan.tcl $(SLICE_COMMON),$(SLICE_ENV))

slice-place-initial: slice-scan-swap
	@$(call layout_stage,$(SLICE),3_1_place_initial,flow/slice/place_initial.tcl,\
	  $(SLICE)/2_3_scan_swap.odb $(SLICE_COMMON),$(SLICE_ENV))

slice-scan-stitch: slice-place-initial
	@$(call layout_stage,$(SLICE),3_2_scan_stitch,flow/slice/scan_stitch.tcl,\
	  $(SLICE)/3_1_place_initial.odb flow/scan.tcl $(SLICE_COMMON),$(SLICE_ENV))

slice-place-global: slice-scan-stitch
	@$(call layout_stage,$(SLICE),3_3_place_global,flow/slice/place_global.tcl,\
	  $(SLICE)/3_2_scan_stitch.odb $(SLICE_COMMON),$(SLICE_ENV))

slice-place-detail: slice-place-global
	@$(call layout_stage,$(SLICE),3_4_place_detail,flow/slice/place_detail.tcl,\
	  $(SLICE)/3_3_place_global.odb $(SLICE_COMMON),$(SLICE_ENV))

slice-picture: slice-place-detail
	@$(RUN_STAGE) $(SLICE) picture "$(SLICE)/reports/3_4_place_detail.png" \
	  "$(SLICE)/3_4_place_detail.def flow/picture.tcl" \
	  env $(SLICE_ENV) STAGE=3_4_place_detail $(VIEWER_RUN) flow/picture.tcl

slice-check: slice-place-detail
	CHECK_LEVEL=slice CHECK_DEF=$(SLICE)/3_4_place_detail.def \
	  $(FLOORPLAN_CHECK)

slice-netlist: slice-place-detail
	@$(RUN_STAGE) $(SLICE) netlist "$(SLICE)/3_4_place_detail.v" \
	  "$(SLICE)/3_4_place_detail.odb flow/write_netlist.tcl" \
	  env $(SLICE_ENV) STAGE=3_4_place_detail $(PNR_RUN) flow/write_netlist.tcl

slice-equivalence: slice-netlist
	$(call equivalence_command,morlaix_slice,$(SLICE)/3_4_place_detail.v,clk_mp,$(SLICE_RTL),$(SS_LIBS) $(SRAM_LIB))

# Slice clock tree, repair and routing
# These stages time both corners, and keep setup and hold margins for the
# routes and for the top. The registers at the slice's data inputs take the
# SLVT flop, whose shorter setup and hold widen the ports' narrow window.
SLICE_LATE_ENV = $(SLICE_ENV) FAST_LIBS="$(FF_LIBS) $(SRAM_LIB)" SETUP_MARGIN=15 HOLD_MARGIN=15 \
  PORT_REGISTER_VT=SL
SLICE_LATE_COMMON = $(SLICE_COMMON) flow/corners.tcl

.PHONY: slice-clock-tree slice-repair slice-global-route slice-detail-route slice-eco slice-fill \
  slice-final slice-6-final slice-gds slice-final-picture

slice-clock-tree: slice-place-detail
	@$(call layout_stage,$(SLICE),4_1_cts,flow/slice/clock_tree.tcl,\
	  $(SLICE)/3_4_place_detail.odb flow/clock_tree.tcl $(SLICE_LATE_COMMON),$(SLICE_LATE_ENV))

slice-repair: slice-clock-tree
	@$(call layout_stage,$(SLICE),4_2_repair,flow/repair.tcl,\
	  $(SLICE)/4_1_cts.odb $(SLICE_LATE_COMMON),$(SLICE_LATE_ENV))

slice-global-route: slice-repair
	@$(call layout_stage,$(SLICE),5_1_global_route,flow/global_route.tcl,\
	  $(SLICE)/4_2_repair.odb $(SLICE_LATE_COMMON),$(SLICE_LATE_ENV))

slice-detail-route: slice-global-route
	@$(call layout_stage,$(SLICE),5_2_detail_route,flow/detail_route.tcl,\
	  $(SLICE)/5_1_global_route.odb $(SLICE_LATE_COMMON),$(SLICE_LATE_ENV))

# scan_en is constant in both modes of the slice, so its buffer tree gets
# one more round of repair with the constant off. The slice leaves scan_mode
# unread.
slice-eco: slice-detail-route
	@$(call layout_stage,$(SLICE),5_3_eco,flow/eco.tcl,\
	  $(SLICE)/5_2_detail_route.odb $(SLICE_LATE_COMMON),$(SLICE_LATE_ENV) ECO_FREE_PORTS=scan_en)

slice-fill: slice-eco
	@$(call layout_stage,$(SLICE),6_fill,flow/fill.tcl,\
	  $(SLICE)/5_3_eco.odb $(SLICE_LATE_COMMON),$(SLICE_LATE_ENV))

slice-6-final: slice-fill
	@$(call layout_stage,$(SLICE),6_final,flow/final.tcl,\
	  $(SLICE)/6_fill.odb $(SLICE_LATE_COMMON),$(SLICE_LATE_ENV))

# The SRAM has no layout of its own, so only the cells' GDS is merged.
CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

slice-gds: slice-6-final
	@$(RUN_STAGE) $(SLICE) gds "$(SLICE)/6_final.gds" "$(SLICE)/6_final.def flow/write_gds.sh" \
	  flow/write_gds.sh morlaix_slice $(SLICE) "$(CELL_GDS)"

slice-final-picture: slice-6-final
	@$(RUN_STAGE) $(SLICE) final_picture "$(SLICE)/reports/6_final.png" \
	  "$(SLICE)/6_final.def flow/picture.tcl" \
	  env $(SLICE_ENV) STAGE=6_final PICTURE_SIZE=1200 $(VIEWER_RUN) flow/picture.tcl

slice-final: slice-gds slice-views slice-final-picture

# Slice views, one session a corner
# They are written from the routed slice, whose clock latency the top's tree
# is balanced against.
SLICE_VIEW_STAGE = 6_final

slice-views: slice-6-final
	@$(RUN_STAGE) $(SLICE) views_SS "$(SLICE)/views/morlaix_slice_SS.lib $(SLICE)/views/morlaix_slice.lef" \
	  "$(SLICE)/$(SLICE_VIEW_STAGE).odb flow/slice/write_views.tcl $(SLICE_LATE_COMMON)" \
	  env $(SLICE_ENV) SDC_FOR_VIEWS=1 CORNER=SS STAGE=$(SLICE_VIEW_STAGE) $(PNR_RUN) flow/slice/write_views.tcl
	@$(RUN_STAGE) $(SLICE) views_TT "$(SLICE)/views/morlaix_slice_TT.lib" \
	  "$(SLICE)/$(SLICE_VIEW_STAGE).odb flow/slice/write_views.tcl $(SLICE_LATE_COMMON)" \
	  env $(SLICE_ENV) LIBS="$(TT_LIBS) $(SRAM_LIB)" SDC_FOR_VIEWS=1 CORNER=TT STAGE=$(SLICE_VIEW_STAGE) \
	  $(PNR_RUN) flow/slice/write_views.tcl
	@$(RUN_STAGE) $(SLICE) views_FF "$(SLICE)/views/morlaix_slice_FF.lib" \
	  "$(SLICE)/$(SLICE_VIEW_STAGE).odb flow/slice/write_views.tcl $(SLICE_LATE_COMMON)" \
	  env $(SLICE_ENV) LIBS="$(FF_LIBS) $(SRAM_LIB)" SDC_FOR_VIEWS=1 CORNER=FF STAGE=$(SLICE_VIEW_STAGE) \
	  $(PNR_RUN) flow/slice/write_views.tcl

# Top
TOP = build/morlaix
TOP_SDC = constraints/morlaix.sdc
TOP_RTL = rtl/morlaix.v $(wildcard rtl/top_*.v) rtl/cell_clamp.v rtl/cell_sync.v \
  rtl/cell_reset_sync.v rtl/morlaix_slice.v
SLICE_LEF = $(SLICE)/views/morlaix_slice.lef
SLICE_LIB_SS = $(SLICE)/views/morlaix_slice_SS.lib
TOP_ENV = DESIGN=morlaix BUILD_DIR=$(TOP) SDC_FILE=$(TOP_SDC) FLOW_DIR=flow MAX_ROUTING_LAYER=M7 \
  LIBS="$(SS_LIBS) $(SRAM_LIB) $(SLICE_LIB_SS)" MACRO_LEFS=$(SLICE_LEF) \
  DONT_USE_CELLS="$(DONT_USE_CELLS)" THREADS=$(THREADS_LARGE)
TOP_COMMON = flow/common.tcl $(TOP_SDC) flow/top/pins.tcl flow/top/regions.tcl

.PHONY: top top-synth top-floorplan top-power-grid top-scan-swap top-place-initial \
  top-scan-stitch top-place-global top-place-detail top-picture top-check top-netlist \
  top-equivalence

top: top-place-detail top-picture top-check

# The slice is a black box with the timing view of the placed slice. The
# top synthesizes without SLVT, which its arbitration loop would otherwise
# take for a quarter of the cells, and leaves that flavour to layout repair.
# Its cells are named by module, so that placement regions can take whole
# modules.
TOP_SYNTH_LIBS = $(call vt_libs,SS,R L) $(SLICE_LIB_SS)

top-synth: slice-views
	@mkdir -p $(TOP)
	@$(RUN_STAGE) $(TOP) 1_synth "$(TOP)/1_synth.v" \
	  "$(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(SLICE_LIB_SS)" \
	  $(call synth_command,morlaix,$(TOP_SDC),$(TOP_RTL),morlaix_slice,$(TOP_SYNTH_LIBS),1)

top-floorplan: top-synth
	@$(call layout_stage,$(TOP),2_1_floorplan,flow/top/floorplan.tcl,\
	  $(TOP)/1_synth.v $(SLICE_LEF) $(SLICE_LIB_SS) $(TOP_COMMON),$(TOP_ENV))

top-power-grid: top-floorplan
	@$(call layout_stage,$(TOP),2_2_power_grid,flow/top/power_grid.tcl,\
	  $(TOP)/2_1_floorplan.odb power/bumps.csv $(TOP_COMMON),$(TOP_ENV))

# Bump map and sign-off power sources
# Both files are committed. The map follows the top's floorplan, so it is
# written again only when the die or the slices move.
.PHONY: bump-map
bump-map: top-floorplan
	python3 power/bump_map.py bumps --floorplan $(TOP)/2_1_floorplan.def --lef $(SLICE_LEF) \
	  --output power/bumps.csv
	python3 power/bump_map.py sources --bumps power/bumps.csv --output power/sources.toml

top-scan-swap: top-power-grid
	@$(call layout_stage,$(TOP),2_3_scan_swap,flow/top/scan_swap.tcl,\
	  $(TOP)/2_2_power_grid.odb flow/scan.tcl $(TOP_COMMON),$(TOP_ENV))

top-place-initial: top-scan-swap
	@$(call layout_stage,$(TOP),3_1_place_initial,flow/top/place_initial.tcl,\
	  $(TOP)/2_3_scan_swap.odb $(TOP_COMMON),$(TOP_ENV))

top-scan-stitch: top-place-initial
	@$(call layout_stage,$(TOP),3_2_scan_stitch,flow/top/scan_stitch.tcl,\
	  $(TOP)/3_1_place_initial.odb flow/scan.tcl $(TOP_COMMON),$(TOP_ENV))

top-place-global: top-scan-stitch
	@$(call layout_stage,$(TOP),3_3_place_global,flow/top/place_global.tcl,\
	  $(TOP)/3_2_scan_stitch.odb $(TOP_COMMON),$(TOP_ENV))

top-place-detail: top-place-global
	@$(call layout_stage,$(TOP),3_4_place_detail,flow/top/place_detail.tcl,\
	  $(TOP)/3_3_place_global.odb $(TOP_COMMON),$(TOP_ENV))

top-picture: top-place-detail
	@$(RUN_STAGE) $(TOP) picture "$(TOP)/reports/3_4_place_detail.png" \
	  "$(TOP)/3_4_place_detail.def flow/picture.tcl" \
	  env $(TOP_ENV) STAGE=3_4_place_detail $(VIEWER_RUN) flow/picture.tcl

top-check: top-place-detail
	CHECK_LEVEL=top CHECK_DEF=$(TOP)/3_4_place_detail.def MACRO_LEFS=$(SLICE_LEF) \
	  $(FLOORPLAN_CHECK)

top-netlist: top-place-detail
	@$(RUN_STAGE) $(TOP) netlist "$(TOP)/3_4_place_detail.v" \
	  "$(TOP)/3_4_place_detail.odb flow/write_netlist.tcl" \
	  env $(TOP_ENV) STAGE=3_4_place_detail $(PNR_RUN) flow/write_netlist.tcl

# The slice is compared at its pins, as a black box.
top-equivalence: top-netlist
	$(call equivalence_command,morlaix,$(TOP)/3_4_place_detail.v,clk_mp clk_reg,$(TOP_RTL),\
	  $(SS_LIBS) $(SLICE_LIB_SS),morlaix_slice)

# Top clock tree, repair and routing
TOP_LATE_ENV = $(TOP_ENV) FAST_LIBS="$(FF_LIBS) $(SRAM_LIB) $(SLICE)/views/morlaix_slice_FF.lib" \
  SETUP_MARGIN=15 HOLD_MARGIN=15
TOP_LATE_COMMON = $(TOP_COMMON) flow/corners.tcl $(SLICE)/views/morlaix_slice_FF.lib

.PHONY: top-clock-tree top-repair top-global-route top-detail-route top-eco top-fill top-6-final \
  top-gds top-final-picture top-final

top-clock-tree: top-place-detail
	@$(call layout_stage,$(TOP),4_1_cts,flow/top/clock_tree.tcl,\
	  $(TOP)/3_4_place_detail.odb flow/clock_tree.tcl $(TOP_LATE_COMMON),$(TOP_LATE_ENV))

top-repair: top-clock-tree
	@$(call layout_stage,$(TOP),4_2_repair,flow/repair.tcl,\
	  $(TOP)/4_1_cts.odb $(TOP_LATE_COMMON),$(TOP_LATE_ENV))

top-global-route: top-repair
	@$(call layout_stage,$(TOP),5_1_global_route,flow/global_route.tcl,\
	  $(TOP)/4_2_repair.odb $(TOP_LATE_COMMON),$(TOP_LATE_ENV))

top-detail-route: top-global-route
	@$(call layout_stage,$(TOP),5_2_detail_route,flow/detail_route.tcl,\
	  $(TOP)/5_1_global_route.odb $(TOP_LATE_COMMON),$(TOP_LATE_ENV))

# The top's scan controls are constant in every mode, so their nets get one
# more round of repair with the constants off. Every slice input keeps 30 ps
# of hold at the top, because flat timing reads hold at slice 7's input
# registers about 13 ps worse than the slice's views do.
top-eco: top-detail-route
	@$(call layout_stage,$(TOP),5_3_eco,flow/eco.tcl,\
	  $(TOP)/5_2_detail_route.odb $(TOP_LATE_COMMON),$(TOP_LATE_ENV) ECO_FREE_PORTS="scan_en scan_mode" \
	  BLOCK_MASTERS=morlaix_slice BLOCK_HOLD_MARGIN=30)

top-fill: top-eco
	@$(call layout_stage,$(TOP),6_fill,flow/fill.tcl,\
	  $(TOP)/5_3_eco.odb $(TOP_LATE_COMMON),$(TOP_LATE_ENV))

top-6-final: top-fill
	@$(call layout_stage,$(TOP),6_final,flow/final.tcl,\
	  $(TOP)/6_fill.odb $(TOP_LATE_COMMON),$(TOP_LATE_ENV))

# The slices' own GDS is merged with the cells'.
top-gds: top-6-final slice-gds
	@$(RUN_STAGE) $(TOP) gds "$(TOP)/6_final.gds" \
	  "$(TOP)/6_final.def $(SLICE)/6_final.gds $(SLICE_LEF) flow/write_gds.sh" \
	  env MACRO_LEFS=$(SLICE_LEF) flow/write_gds.sh morlaix $(TOP) "$(CELL_GDS) $(SLICE)/6_final.gds"

top-final-picture: top-6-final
	@$(RUN_STAGE) $(TOP) final_picture "$(TOP)/reports/6_final.png" \
	  "$(TOP)/6_final.def flow/picture.tcl" \
	  env $(TOP_ENV) STAGE=6_final PICTURE_SIZE=1200 $(VIEWER_RUN) flow/picture.tcl

top-final: top-gds top-final-picture

# Supply drop of the top from its bumps, each slice charged with the power of
# its own sign-off run
.PHONY: top-supply-drop
top-supply-drop: top-6-final
	@$(RUN_STAGE) $(TOP) supply_drop "$(TOP)/reports/supply_drop.VDD_SW.csv" \
	  "$(TOP)/6_final.odb power/bumps.csv build/signoff/morlaix_slice/report.json flow/top/supply_drop.tcl" \
	  env $(TOP_LATE_ENV) STAGE=6_final $(PNR_RUN) flow/top/supply_drop.tcl
