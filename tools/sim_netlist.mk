# GATE-LEVEL SIMULATION
# A netlist and its bench run in the simulator through sim_netlist.py, which holds the options that a netlist
# needs. The caller names the bench's top, the cell and macro models and their defines.
NETLIST_SIM = $(PYTHON) tools/sim_netlist.py
