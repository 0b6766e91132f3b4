# The first scan input in the netlist loses its net, which cuts a chain.
0,/ SI )/s/( [^ ]* SI )//
