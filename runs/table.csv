run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,record
synth-open-rows,2026-12-20,32e271e,morlaix_slice,synthesis,-95,,,,,4927,26037,runs/synth-open-rows.rst
