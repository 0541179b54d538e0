# ----------------------------------------------------------------------------
# mutants.mk
# Hand mutants of the HIGH_WATER flag
# ----------------------------------------------------------------------------

MUTANT_DIR := $(BUILD)/mutants/high_water

# The bench is built as the sim target builds it. The command ends in --Mdir,
# and the script adds each mutant's folder.
mutants-high-water: $(TOP_FILES) $(BENCH_FILES)
	MUTANT_BUILD="$(call simulation_build,$(BENCH_TOP),)" MUTANT_TOP=$(BENCH_TOP) \
	    MUTANT_SOURCES="$(SIM_MODELS) $(TOP_FILES) $(BENCH_FILES)" MUTANT_PERIOD=$(SIM_PERIOD) \
	    tests/mutants/high_water.sh $(MUTANT_DIR)

.PHONY: mutants-high-water
