# ----------------------------------------------------------------------------
# antenna.mk
# Strict antenna check of the merged top GDS
# ----------------------------------------------------------------------------

# ============================================================================
# Strict deck
# ============================================================================

# The kit's deck counts a gate as protected once any diode shares its net,
# even where only a higher metal joins them, and the router judges the top's
# wires against the tile's abstract pins alone. The strict copy counts a diode on a layer only once the
# layers up to it connect it, which shows the long wires across the tile
# edges. It is derived from the kit's deck at each run and never committed.
ANTENNA_DIR        := $(BUILD)/antenna
ANTENNA_KIT_DECKS  := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DECK       := $(ANTENNA_DIR)/strict_antenna.drc
ANTENNA_REPORT     := $(ANTENNA_DIR)/yacuiba_ofe.lyrdb
ANTENNA_THREADS    ?= $(THREADS)
ANTENNA_TIME_LIMIT ?= 90m
ANTENNA_LIMIT      := 200
ANTENNA_STAND      := 220

$(ANTENNA_DECK): $(ANTENNA_KIT_DECKS)/antenna.drc flow/antenna.mk
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_KIT_DECKS)'|" $< > $@.new
	@test $$(diff $< $@.new | grep -c '^>') -eq 4 || { echo "strict deck: the kit's deck no longer matches the edits"; exit 1; }
	@mv $@.new $@

# ============================================================================
# Check of the top
# ============================================================================

# The deck opens a relative report path beside the layout, and an error in
# writing the report still exits 0, so paths are absolute and the log is read
# for errors. A crash or the time limit leaves no report, which the verdict
# fails too.
antenna-check: $(ANTENNA_DECK) $(TOP_GDS) flow/check_antenna.py
	@rm -f $(ANTENNA_REPORT)
	timeout $(ANTENNA_TIME_LIMIT) klayout -b -r $(abspath $(ANTENNA_DECK)) -rd input=$(abspath $(TOP_GDS)) \
	    -rd topcell=yacuiba_ofe -rd report=$(abspath $(ANTENNA_REPORT)) -rd threads=$(ANTENNA_THREADS) \
	    -rd log=$(abspath $(ANTENNA_DIR))/strict_antenna.log > $(ANTENNA_DIR)/klayout.log 2>&1 \
	    || { status=$$?; tail -5 $(ANTENNA_DIR)/klayout.log; echo "antenna deck stopped with status $$status"; exit 1; }
	@! grep -E '^ERROR' $(ANTENNA_DIR)/klayout.log || { echo "antenna deck reported an error"; exit 1; }
	$(PYTHON) flow/check_antenna.py --report $(ANTENNA_REPORT) --top yacuiba_ofe \
	    --limit $(ANTENNA_LIMIT) --stand $(ANTENNA_STAND) | tee $(ANTENNA_DIR)/antenna_check.log

# The verdict must fail a report with a gate above the standing ratio, a
# truncated report and one without categories
ANTENNA_BAD_REPORTS := tests/fixtures/bad_antenna.lyrdb tests/fixtures/bad_antenna_truncated.lyrdb \
                       tests/fixtures/bad_antenna_empty.lyrdb

antenna-check-fails: flow/check_antenna.py $(ANTENNA_BAD_REPORTS)
	@mkdir -p $(ANTENNA_DIR)
	@for report in $(ANTENNA_BAD_REPORTS); do \
	    if $(PYTHON) flow/check_antenna.py --report $$report --top yacuiba_ofe \
	            --limit $(ANTENNA_LIMIT) --stand $(ANTENNA_STAND) > $(ANTENNA_DIR)/antenna_check_fails.log 2>&1; then \
	        cat $(ANTENNA_DIR)/antenna_check_fails.log; echo "antenna check passed $$report"; exit 1; \
	    elif grep -q 'Antenna check FAILED' $(ANTENNA_DIR)/antenna_check_fails.log; then \
	        grep -E '^(FAIL|stands)|FAILED' $(ANTENNA_DIR)/antenna_check_fails.log; \
	        echo "antenna check failed $$report, as it should"; \
	    else \
	        tail -5 $(ANTENNA_DIR)/antenna_check_fails.log; echo "antenna check stopped without a verdict on $$report"; exit 1; \
	    fi; \
	done

.PHONY: antenna-check antenna-check-fails
