# Netlist simulation

# wrapper that the netlist checks run, with the simulator named by POPPY
NETLIST_SIMULATOR := tools/netlist_sim.sh
export POPPY
