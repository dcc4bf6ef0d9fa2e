run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
s1,37bb8fd,synthesis,,,,,,518396,"49,032 cells at ss, 1.33 times the planned 37,000"
f1,37bb8fd,floorplan,,,,,,5628898,"46% outline illegal in three arrangements; 80 um channels chosen, bounding box 24.2% over target"
p1,37bb8fd,detailed placement,-0.966,-3.020,0.283,free tracks,,2870464,"lane 1 coefficient stage: one select flop for 32 bits"
p2,f082971,detailed placement,0.333,0.000,0.286,free tracks,,2869143,"selects held once a byte"
r1,c3bd723,clock tree,0.400,0.000,0.119,,,677423,"after post-tree repair; clk insertion 3.61 ns at ss (flow report)"
r1,c3bd723,global route,-0.769,-45.050,0.147,0,,685390,"setup on global-route estimates; shared by r1 and r2"
r1,c3bd723,detailed route,-0.321,-7.264,0.108,0,0,685590,"larger post-route margins, taken back"
sf1,c3bd723,sign-off,-0.239,-9.376,0.115,0,17,685860,"on r1: SIGNOFF FAIL, 24 checks passed; 103 slew pins over"
r2,d9600a5,detailed route,-0.065,-0.936,0.106,0,0,686478,"flow as committed; final DEF, netlist and GDS"
sf2,d9600a5,sign-off,-0.113,-2.940,0.111,0,17,686746,"on r2: SIGNOFF OPEN, 24 checks passed, every failure pending"
