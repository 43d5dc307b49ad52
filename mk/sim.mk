# Netlist simulations and the idle power ratio
