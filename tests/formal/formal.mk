# ----------------------------------------------------------------------------
# formal.mk
# Set-pixel count proof of the match engine
# ----------------------------------------------------------------------------

FORMAL_DIR     := $(BUILD)/formal
FORMAL_TIMEOUT := 900
FORMAL_FILES   := tests/formal/count.sby tests/formal/count_miter.sv tests/formal/cell_models.v \
                  tests/formal/make_harness.py rtl/tile/tile_match_engine.sv rtl/tile/tile_block_fetcher.sv

# formal_count TASK: one task of count.sby in its own folder, with its log
# beside it. The engine copy is written anew for every run.
formal_count = mkdir -p $(FORMAL_DIR) && python3 tests/formal/make_harness.py rtl/tile $(FORMAL_DIR)/proof_match_engine.sv && \
               FORMAL_DIR=$(FORMAL_DIR) timeout $(FORMAL_TIMEOUT) sby -f -d $(FORMAL_DIR)/count_$(1) tests/formal/count.sby $(1) \
               > $(FORMAL_DIR)/count_$(1).log 2>&1

# The proof takes half a minute to a minute. Any end but a PASS, a time-out
# included, fails the target.
formal-count: $(FORMAL_FILES)
	@start=$$(date +%s); \
	if $(call formal_count,prove) && grep -q 'DONE (PASS, rc=0)' $(FORMAL_DIR)/count_prove.log; then \
	    echo "set-pixel count proved in $$(( $$(date +%s) - start )) s"; \
	else \
	    tail -5 $(FORMAL_DIR)/count_prove.log; \
	    echo "set-pixel count not proved, see $(FORMAL_DIR)/count_prove.log"; exit 1; \
	fi

# Each variant must end in a counterexample of the miter's assertion. The
# two take under a minute together.
FORMAL_VARIANTS := every_cycle no_restart

formal-count-fails: $(FORMAL_FILES)
	@for variant in $(FORMAL_VARIANTS); do \
	    start=$$(date +%s); log=$(FORMAL_DIR)/count_$$variant.log; \
	    $(call formal_count,$$variant); status=$$?; \
	    if [ $$status -eq 0 ]; then \
	        echo "set-pixel count proved the bad variant $$variant"; exit 1; \
	    elif [ $$status -ne 2 ] || ! grep -q 'DONE (FAIL, rc=2)' $$log || ! grep -q 'failed assertion count_miter\.' $$log; then \
	        tail -5 $$log; echo "set-pixel count variant $$variant ended without a counterexample"; exit 1; \
	    else \
	        echo "set-pixel count failed the bad variant $$variant in $$(( $$(date +%s) - start )) s, as it should:$$(grep -o ' failed assertion .*' $$log | head -1)"; \
	    fi; \
	done

.PHONY: formal-count formal-count-fails
