# ----------------------------------------------------------------------------
# reset.mk
# Reset checks of the control outputs and the register block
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

# The register block's reset may move its configuration's load enables and
# reset only at axil_clk edges, when axil_rst_n falls between them. A
# synchronizer whose clocked copy is the asynchronous one must fail.
EDGES_BAD_FILES := $(filter-out rtl/common/ofe_reset_sync.sv,$(TOP_FILES)) tests/fixtures/bad_axil_reset_sync.sv

reset-edges-top: $(TOP_FILES) tests/reset/yacuiba_ofe_axil_edges_tb.sv
	$(SIMULATION_SETUP) tests/reset/reset_x.sh $(RESET_DIR)/yacuiba_ofe/edges yacuiba_ofe_axil_edges_tb $(TOP_FILES)

reset-edges-fails: $(EDGES_BAD_FILES) tests/reset/yacuiba_ofe_axil_edges_tb.sv
	@mkdir -p $(RESET_DIR)
	@if $(SIMULATION_SETUP) tests/reset/reset_x.sh $(RESET_DIR)/edges_fixture yacuiba_ofe_axil_edges_tb \
	        $(EDGES_BAD_FILES) > $(RESET_DIR)/edges_fixture.log 2>&1; then \
	    echo "edge check passed the asynchronous configuration reset"; exit 1; \
	elif ! grep -q '^RESET FAIL .* after an axil_clk edge: axil_reset_n' $(RESET_DIR)/edges_fixture.log; then \
	    tail -5 $(RESET_DIR)/edges_fixture.log; echo "edge check failed the fixture, but not for its fault"; exit 1; \
	else \
	    echo "edge check failed the asynchronous configuration reset, as it should:"; \
	    grep '^RESET' $(RESET_DIR)/edges_fixture.log | cut -c1-160; \
	fi

.PHONY: reset-x-tile-rtl reset-x-tile-layout reset-x-top-rtl reset-x-top-layout reset-x-tile reset-x-top reset-x-fails \
        reset-edges-top reset-edges-fails
