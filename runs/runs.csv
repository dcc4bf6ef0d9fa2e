run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
s1,37bb8fd,synthesis,,,,,,518396,"49,032 cells at ss, 1.33 times the planned 37,000"
f1,37bb8fd,floorplan,,,,,,5628898,"46% outline illegal in three arrangements; 80 um channels chosen, bounding box 24.2% over target"
p1,37bb8fd,detailed placement,-0.966,-3.020,0.283,free tracks,,2870464,"lane 1 coefficient stage: one select flop for 32 bits"
p2,f082971,detailed placement,0.333,0.000,0.286,free tracks,,2869143,"selects held once a byte"
