# the netlist simulations
run_simulation = poppy sim
run_verilate = poppy verilate

# workers, top and include folder; the simulator's own seed; no cell delays
simulation_options = --threads $(1) --build-threads $(1) --top $(2) -I $(3)
simulation_seed = --seed $(1)
simulation_no_delays = -nospecify

# SDF as scope=file pairs with the delay set (min or max), wires into a scope's
# ports annotated, and a failed timing check reported without making the flop
# unknown
simulation_sdf = -sdf_port_wires +no_notifier $(foreach pair,$(2),-sdf $(1):$(pair))

# in a simulation log: an SDF entry that was not applied, and the count of SDF
# files read
unannotated_simulation = grep -E 'entries were not applied|[1-9][0-9]* (not found|CELLTYPE mismatch|unresolved)|parse errors [1-9]|\([1-9][0-9]* partial' $(1)
annotated_simulation = grep -c '^\[sdf\] ' $(1)

# the time unit of files that set none, and a random two-state start of every
# instance of one module
simulation_timescale = --timescale $(1)
simulation_random_start = --two-state=random:$(1) --two-state-module $(2)
