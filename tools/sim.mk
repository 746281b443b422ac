# ============================================================================
# sim.mk: simulator command lines of the sign-off scripts
# ============================================================================

SIM ?= poppy

# $(1) file list, $(2) top modules, $(3) options and plusargs, $(4) log.
# Specify blocks are off, so every cell switches without delay.
sim_run = $(SIM) sim -f $(1) $(addprefix --top ,$(2)) -nospecify \
          --threads $(THREADS) --build-threads $(THREADS) $(3) > $(4) 2>&1

# Option: seed of the simulator's random numbers
sim_seed = --seed $(1)

# Option: the block in two states, from a random start drawn with seed $(1)
sim_two_state = --two-state=random:$(1) --two-state-module $(DESIGN)

# Options: SAIF activity of scope $(2) into $(1), from time $(3) in ps
sim_activity = --activity $(1) --activity-scope $(2) --activity-from $(3)

# Option: every signal of the design to the value change dump $(1)
sim_dump = -vcd $(1) --public-depth 2
