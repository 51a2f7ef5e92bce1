level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,record
hsr_slice,synthesis,0.067,0.000,-,-,-,274415,runs/synthesis.rst
hsr_top,synthesis,-1.128,-155.025,-,-,-,751016,runs/synthesis.rst
