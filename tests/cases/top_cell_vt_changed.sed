# The first LVT cell of the netlist becomes its RVT twin.
0,/_ASAP7_75t_L /s//_ASAP7_75t_R /
