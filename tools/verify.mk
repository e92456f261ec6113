# the netlist simulations
run_simulation = poppy sim
run_verilate = poppy verilate
