# ----------------------------------------------------------------------------
# sim.mk: simulator command line for testbench runs
# ----------------------------------------------------------------------------

# Four-state event simulator. It compiles and runs in one call, keeping its
# compiled work in SIM_CACHE between runs of the same sources.
SIM       ?= poppy sim
SIM_CACHE ?= $(GRADE_BUILD)/bench/sim-cache
SIM_SEED  ?= 1
SIM_FLAGS ?= --threads 1 --build-threads 1 --seed $(SIM_SEED) --cache $(SIM_CACHE)

# sim_run(file list, top module, plusargs)
sim_run = $(SIM) $(SIM_FLAGS) -f $(1) --top $(2) $(3)
