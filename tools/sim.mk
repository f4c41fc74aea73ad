# ============================================================================
# sim.mk : poppy options beyond the common simulation command
# ============================================================================
# Kept apart from tools.mk, whose content is an input of every synthesis.

# Registers and memories of the named module start from a random state:
# $(call SIM_RANDOM_START,SEED,MODULE)
SIM_RANDOM_START = --two-state=random:$(1) --two-state-module $(2)
