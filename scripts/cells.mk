# Cell growth by class

CELLS_REPORTS = build/reports/cells

# Report one level: $(call cell_classes,DESIGN,FOLDER)
cell_classes = CELLS_DESIGN=$(1) CELLS_NETLIST=$(2)/1_synth.v CELLS_DATABASE=$(2)/6_final.odb \
  CELLS_REPORT=$(CELLS_REPORTS)/$(1).txt timeout $(CHECK_TIMEOUT) $(PNR_RUN) scripts/cell_classes.tcl

.PHONY: report-cells

# Both levels, from the synthesized netlist and the final database
report-cells:
	$(call cell_classes,morlaix_slice,$(SLICE))
	$(call cell_classes,morlaix,$(TOP))
