# NETLIST SIMULATION
# poppy compiles and runs a testbench in four states, with registers and
# memories starting unknown. The kit's cell models run without their specify
# blocks, so the netlist has no delays, and the SRAM models in their FUNCTIONAL
# form. A $error or $fatal gives exit status 1.
# $(call netlist_sim,TOP,FILES AND PLUSARGS)
netlist_sim = poppy sim -DFUNCTIONAL -nospecify --threads 4 --top $(1) $(2)

# LAYOUT NETLIST
# The flow writes DEF; OpenROAD writes its netlist for simulation.
WRITE_NETLIST = openroad -no_init -exit
