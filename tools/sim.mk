# the simulator
SIMULATOR := poppy
SIM_THREADS := 4
SIM_TIMEOUT := 900

# $(call simulate,TOP,SOURCES AND PLUSARGS,LOG) runs in four states with a fixed seed
# and exits 1 on $error.
simulate = timeout $(SIM_TIMEOUT) $(SIMULATOR) sim --top $(1) --threads $(SIM_THREADS) --seed 1 $(2) > $(3) 2>&1

# Netlists run with the kit's cell models, whose specify blocks are left out,
# so every cell switches at once and registers start unknown.
simulate_gates = $(call simulate,$(1),-nospecify $(2),$(3))
