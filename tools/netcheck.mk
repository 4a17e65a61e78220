# four-state simulation for the netlist checks, by poppy
# $(call netcheck_four_state,file list,top module,seed,plusargs)
netcheck_four_state = poppy sim -f $(1) +define+FUNCTIONAL -I tests/netlist --top $(2) --seed $(3) $(4)
