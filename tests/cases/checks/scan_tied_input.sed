# deliberate test bug: the first scan flop of the netlist gets its scan input tied low, which breaks its chain
0,/\.SI([^)]*)/s//.SI(1'b0)/
