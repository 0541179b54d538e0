# ----------------------------------------------------------------------------
# scan.mk
# Scan shift simulation of both levels' layout netlists
# ----------------------------------------------------------------------------

SCAN_DIR         := $(BUILD)/scan
FOUR_STATE_SIM   := tools/four_state_sim.sh
SIMULATION_SETUP  = SIMULATE=$(FOUR_STATE_SIM) THREADS=$(THREADS) CELL_MODELS="$(SIM_MODELS)"

# A later layout stage is checked by naming its netlist, or the database
# that the top's netlist is written from, on the make command line.
TILE_SCAN_NETLIST ?= $(TILE_LAYOUT_NETLIST)
TILE_STITCH_LOG   ?= $(BUILD)/ofe_tile/4_place.log
TOP_SCAN_DB       ?= $(BUILD)/yacuiba_ofe/4_place.odb
TOP_SCAN_NETLIST  ?= $(SCAN_DIR)/yacuiba_ofe/layout.v
TOP_STITCH_LOG    ?= $(BUILD)/yacuiba_ofe/4_place.log

# ============================================================================
# Top layout netlist
# ============================================================================

$(eval $(call content_stamp,scan-netlist-top,$(TOP_SCAN_DB) tools/write_netlist.tcl,$(PNR_VERSION)))

$(SCAN_DIR)/yacuiba_ofe/layout.v: $(STAMPS)/scan-netlist-top.sha256
	@mkdir -p $(@D)
	LAYOUT_DB=$(TOP_SCAN_DB) LAYOUT_NETLIST=$@ $(PNR) tools/write_netlist.tcl > $(basename $@).log 2>&1 \
	    || { tail -20 $(basename $@).log; exit 1; }

# ============================================================================
# Shift
# ============================================================================

scan-shift-tile: $(TILE_SCAN_NETLIST) $(TILE_STITCH_LOG)
	$(SIMULATION_SETUP) tests/scan/scan_shift.sh $(SCAN_DIR)/ofe_tile/shift ofe_tile \
	    $(TILE_SCAN_NETLIST) $(TILE_STITCH_LOG) ofe_tile_shift_tb

# The tile's layout netlist stands in each tile instance, so chains 0 to 15
# run through the top's buffers and a whole tile chain.
scan-shift-top: $(TOP_SCAN_NETLIST) $(TOP_STITCH_LOG) $(TILE_SCAN_NETLIST) $(TILE_STITCH_LOG)
	$(SIMULATION_SETUP) tests/scan/scan_shift.sh $(SCAN_DIR)/yacuiba_ofe/shift yacuiba_ofe \
	    $(TOP_SCAN_NETLIST) $(TOP_STITCH_LOG) yacuiba_ofe_shift_tb $(TILE_SCAN_NETLIST) $(TILE_STITCH_LOG)

# ============================================================================
# Failing inputs
# ============================================================================

# Each bad netlist must fail, and for its own fault. A register without
# scan enable fails the shift, and two registers swapped between chains
# fail the trace.
SCAN_FIXTURES := bad_scan_tile:'^SCAN FAIL 1 of 4 chains' \
                 bad_scan_tile_swapped:'^FAULT chain 0 ends at scan_out\[1\]'

scan-shift-fails: tests/fixtures/bad_scan_tile.v tests/fixtures/bad_scan_tile_swapped.v tests/fixtures/bad_scan_tile.log
	@mkdir -p $(SCAN_DIR)/fixtures
	@for entry in $(SCAN_FIXTURES); do \
	    fixture=$${entry%%:*}; fault=$${entry#*:}; log=$(SCAN_DIR)/fixtures/$$fixture.log; \
	    if $(SIMULATION_SETUP) tests/scan/scan_shift.sh $(SCAN_DIR)/fixtures/$$fixture ofe_tile \
	            tests/fixtures/$$fixture.v tests/fixtures/bad_scan_tile.log ofe_tile_shift_tb > $$log 2>&1; then \
	        echo "scan shift passed the bad netlist $$fixture"; exit 1; \
	    elif ! grep -qE "$$fault" $$log; then \
	        tail -5 $$log; echo "scan shift failed $$fixture, but not for its fault"; exit 1; \
	    else \
	        echo "scan shift failed the bad netlist $$fixture, as it should: $$(grep -E "$$fault" $$log | head -1)"; \
	    fi; \
	done

.PHONY: scan-shift-tile scan-shift-top scan-shift-fails
