# Gate-level simulation of the layout netlist: a bench runs as $(NETSIM_CMD) FILES --top TOP
# Zero delay, so specify blocks are left out. The simulator starts every flop at X.
NETSIM_CMD = $(SIM_CMD) -nospecify
