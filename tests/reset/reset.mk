# ----------------------------------------------------------------------------
# reset.mk
# Control outputs after reset, RTL and layout netlists
# ----------------------------------------------------------------------------

RESET_DIR := $(BUILD)/reset

# The RTL of each level runs with its own file list, the layout netlists with
# the ones that the scan shift checks.
reset-x-tile-rtl: $(TILE_FILES)
	$(SIMULATION_SETUP) tests/reset/reset_x.sh $(RESET_DIR)/ofe_tile/rtl ofe_tile_reset_tb $(TILE_FILES)

reset-x-tile-layout: $(TILE_SCAN_NETLIST)
	$(SIMULATION_SETUP) tests/reset/reset_x.sh $(RESET_DIR)/ofe_tile/layout ofe_tile_reset_tb $(TILE_SCAN_NETLIST)

reset-x-top-rtl: $(TOP_FILES)
	$(SIMULATION_SETUP) tests/reset/reset_x.sh $(RESET_DIR)/yacuiba_ofe/rtl yacuiba_ofe_reset_tb $(TOP_FILES)

reset-x-top-layout: $(TILE_SCAN_NETLIST) $(TOP_SCAN_NETLIST)
	$(SIMULATION_SETUP) tests/reset/reset_x.sh $(RESET_DIR)/yacuiba_ofe/layout yacuiba_ofe_reset_tb \
	    $(TILE_SCAN_NETLIST) $(TOP_SCAN_NETLIST)

reset-x-tile: reset-x-tile-rtl reset-x-tile-layout
reset-x-top: reset-x-top-rtl reset-x-top-layout

# A tile whose rot_ready comes from a register without reset must fail.
reset-x-fails: tests/fixtures/bad_reset_tile.sv
	@mkdir -p $(RESET_DIR)
	@if $(SIMULATION_SETUP) tests/reset/reset_x.sh $(RESET_DIR)/fixture ofe_tile_reset_tb \
	        tests/fixtures/bad_reset_tile.sv > $(RESET_DIR)/fixture.log 2>&1; then \
	    echo "reset check passed the bad tile"; exit 1; \
	elif ! grep -q '^RESET rot_ready is x' $(RESET_DIR)/fixture.log; then \
	    tail -5 $(RESET_DIR)/fixture.log; echo "reset check failed the bad tile, but not for its fault"; exit 1; \
	else \
	    echo "reset check failed the bad tile, as it should: $$(grep '^RESET rot_ready is x' $(RESET_DIR)/fixture.log)"; \
	fi

.PHONY: reset-x-tile-rtl reset-x-tile-layout reset-x-top-rtl reset-x-top-layout reset-x-tile reset-x-top reset-x-fails
