# Tool commands of the hibiscus_prc flow

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

SYNTH_THREADS = 8
PNR_THREADS = 8
SIM_THREADS = 8
EQUIV_THREADS = 8

# Synthesis: $(call synthesize,OUT_DIR,SDC,SOURCES)
synthesize = gatesyn tools/synth.tcl $(1) $(SYNTH_THREADS) $(2) $(3)

# Place and route: $(call layout,SCRIPT)
layout = laypnr -threads $(PNR_THREADS) -exit $(1)

# Simulation: $(call simulate,FILES,TOP,SEED)
simulate = poppy sim $(1) --top $(2) --seed $(3)

# Equivalence: $(call equivalence,JOB)
equivalence = eqcheck --config $(1) --threads $(EQUIV_THREADS)

# Own checks and views, on 4 threads
CHECK_THREADS = 4

# Layout checks: $(call layout_check,SCRIPT)
layout_check = laypnr -threads $(CHECK_THREADS) -exit $(1)

# Four-state simulation of a check bench: $(call simulate_check,FILES,TOP,PLUSARGS)
simulate_check = poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) $(1) --top $(2) --seed 1 $(3)

# The same on a netlist with the kit's cell models, timing left out
simulate_gates = poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) -nospecify $(1) --top $(2) --seed 1 $(3)

# Two-state simulation of a check bench from a random start state of every
# register and SRAM word of one module: $(call simulate_random,FILES,TOP,SEED,MODULE,PLUSARGS)
simulate_random = poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) $(1) --top $(2) --seed $(3) --two-state=random:$(3) --two-state-module $(4) $(5)
