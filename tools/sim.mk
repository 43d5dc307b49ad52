# Simulator command lines

# Four-state runs of RTL and of netlists, the latter without specify blocks
SIM_THREADS ?= 2
SIM_RTL_COMMAND = $(SIM) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
SIM_NETLIST_COMMAND = $(SIM_RTL_COMMAND) -nospecify
SIM_TOP_OPTION = --top
SIM_INCDIR_OPTION = +incdir+
