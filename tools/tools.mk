# SYNTHESIS
SYNTH_THREADS ?= 4
SYNTH = gatesyn tools/synth.tcl
# The same synthesis keeping every module, for counting cells by unit.
SYNTH_UNITS = gatesyn tools/synth_units.tcl

# PLACE AND ROUTE
PNR_THREADS ?= 4
PNR = laypnr -no_init -no_splash -exit -threads $(PNR_THREADS)
# The tree builder takes the macros' clock-pin latency as a planned skew ahead of the registers.
export TREE_OPTIONS := -latency_as_skew

# SIMULATION
SIM_THREADS ?= 2
SIM = poppy sim --threads $(SIM_THREADS) --seed $(SEED)
# Gate netlists run with the kit's cell models and without their specify blocks.
SIM_NETLIST = -nospecify
SIM_RANDOM_START = --two-state=random:$(SEED) --two-state-module $(TOP)

# EQUIVALENCE
EQUIV_THREADS ?= 4
EQUIV = bash tools/equiv.sh
