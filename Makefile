# ----------------------------------------------------------------------------
# Makefile
# Builds and checks both levels of the engine
# ----------------------------------------------------------------------------

SHELL         := /bin/bash
.SHELLFLAGS   := -o pipefail -c
.DEFAULT_GOAL := all

include tools/tools.mk

BUILD  := build
STAMPS := $(BUILD)/stamps
KIT    := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# ============================================================================
# Design files
# ============================================================================

# design_value JSON KEY: one value of a design description, by a dotted key
design_value = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1])); \
               [value := value[key] for key in sys.argv[2].split(".")]; \
               print(" ".join(value) if isinstance(value, list) else value)' $(1) $(2))

# design_list JSON KEY: a list of files, globs expanded
design_list = $(wildcard $(call design_value,$(1),$(2)))

TILE_DESIGN := designs/ofe_tile.json
TOP_DESIGN  := designs/yacuiba_ofe.json

TILE_FILES  := $(call design_list,$(TILE_DESIGN),files)
TOP_FILES   := $(call design_list,$(TOP_DESIGN),files)
BENCH_FILES := $(call design_list,$(TOP_DESIGN),bench.files)
BENCH_TOP   := $(call design_value,$(TOP_DESIGN),bench.top)

# The top is built with the tile as a black box, so it reads the tile's
# port list and none of its units.
TOP_SYNTH_FILES := $(filter-out $(filter rtl/tile/%,$(TILE_FILES)),$(TOP_FILES)) rtl/tile/ofe_tile.sv

TILE_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist
TOP_MACROS  := RM_IHPSG13_2P_512x32_c2_bm_bist

# ============================================================================
# Content stamps
# ============================================================================

# A stage depends on the stamp of its inputs, which holds the sha256 of
# their contents and of its settings, and is rewritten only when that hash
# changes. Dates of files therefore never redo a stage.
#
#   $(eval $(call content_stamp,NAME,INPUT FILES,SETTINGS))
#   target: $(STAMPS)/NAME.sha256
define content_stamp
$(STAMPS)/$(1).sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@{ echo '$(3)'; sha256sum $(2); } | sha256sum | cut -c1-64 > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

FORCE:

.PHONY: FORCE

# ============================================================================
# Synthesis
# ============================================================================

TILE_NETLIST := $(BUILD)/ofe_tile/synth/ofe_tile.v
TOP_NETLIST  := $(BUILD)/yacuiba_ofe/synth/yacuiba_ofe.v

# Each macro channel is built as a unit of its own, so that every channel
# keeps its own write decode, which the floorplan fences under the macro.
# Synthesis otherwise shares one decoder between the three macros, far from
# all of them.
TILE_KEPT_MODULES := tile_slice_channel

# The revision ties are built as a unit of their own, so that they stay
# under one instance path for the layout and a metal revision, and the read
# logic meets their bits only at the unit's port.
TOP_KEPT_MODULES := ofe_revision

# synthesis LEVEL FILES MACROS BLACKBOXES KEPT_MODULES: environment of one synthesis run
synthesis = SYNTH_TOP=$(1) SYNTH_OUTPUT=$(BUILD)/$(1)/synth SYNTH_FILES="$(2)" \
            SYNTH_MACROS="$(3)" SYNTH_BLACKBOXES="$(4)" SYNTH_KEPT_MODULES="$(5)" SYNTH_PARAMETERS="" \
            SYNTH_SDC=constraints/$(1)/func.sdc THREADS=$(THREADS)

$(eval $(call content_stamp,synth-tile,$(TILE_FILES) $(SYNTH_SCRIPT) constraints/ofe_tile/func.sdc constraints/ofe_tile/budget.sdc,\
    $(SYNTH_VERSION) $(TILE_MACROS) $(TILE_KEPT_MODULES)))
$(eval $(call content_stamp,synth-top,$(TOP_SYNTH_FILES) $(SYNTH_SCRIPT) constraints/yacuiba_ofe/func.sdc,\
    $(SYNTH_VERSION) $(TOP_MACROS) ofe_tile $(TOP_KEPT_MODULES)))

# A constraint that names nothing stops the run.
define run_synthesis
	@rm -rf $(@D) && mkdir -p $(@D)
	$(call synthesis,$(1),$(2),$(3),$(4),$(5)) $(SYNTH) $(SYNTH_SCRIPT) > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	@$(call synthesis_log_check,$(@D)/synth.log) || { rm -f $@; exit 1; }
endef

$(TILE_NETLIST): $(STAMPS)/synth-tile.sha256
	$(call run_synthesis,ofe_tile,$(TILE_FILES),$(TILE_MACROS),,$(TILE_KEPT_MODULES))

$(TOP_NETLIST): $(STAMPS)/synth-top.sha256
	$(call run_synthesis,yacuiba_ofe,$(TOP_SYNTH_FILES),$(TOP_MACROS),ofe_tile,$(TOP_KEPT_MODULES))

synth-tile: $(TILE_NETLIST)
synth-top: $(TOP_NETLIST)

.PHONY: synth-tile synth-top

# ============================================================================
# Constraints on the synthesized netlists
# ============================================================================

# Each mode's constraints are read by the layout tool on the netlist. A
# query that finds nothing, an unconstrained endpoint or an output without
# a delay fails the check.
# sdc_check LEVEL MODE NETLISTS MACROS
define sdc_check
$$(eval $$(call content_stamp,sdc-$(1)-$(2),$(3) constraints/$(1)/$(2).sdc $(wildcard constraints/$(1)/budget.sdc) tools/check_sdc.tcl,$(PNR_VERSION) $(4)))

$(BUILD)/$(1)/sdc/$(2).log: $(STAMPS)/sdc-$(1)-$(2).sha256
	@mkdir -p $$(@D)
	CHECK_TOP=$(1) CHECK_NETLIST="$(3)" CHECK_MACROS="$(4)" CHECK_LIBERTY="" \
	    CHECK_SDC=constraints/$(1)/$(2).sdc $(PNR) tools/check_sdc.tcl > $$@.new 2>&1
	@if grep -E 'STA-[0-9]+|^Warning:' $$@.new; then echo "$(1) $(2): constraints fail"; exit 1; fi
	@mv $$@.new $$@
endef

$(eval $(call sdc_check,ofe_tile,func,$(TILE_NETLIST),$(TILE_MACROS)))
$(eval $(call sdc_check,ofe_tile,shift,$(TILE_NETLIST),$(TILE_MACROS)))
$(eval $(call sdc_check,yacuiba_ofe,func,$(TOP_NETLIST) $(TILE_NETLIST),$(TOP_MACROS) $(TILE_MACROS)))
$(eval $(call sdc_check,yacuiba_ofe,shift,$(TOP_NETLIST) $(TILE_NETLIST),$(TOP_MACROS) $(TILE_MACROS)))

sdc-tile: $(BUILD)/ofe_tile/sdc/func.log $(BUILD)/ofe_tile/sdc/shift.log
sdc-top: $(BUILD)/yacuiba_ofe/sdc/func.log $(BUILD)/yacuiba_ofe/sdc/shift.log

.PHONY: sdc-tile sdc-top

# ============================================================================
# Simulation
# ============================================================================

# The bench is built as sign-off builds it, and run once for each plusargs
# entry with the first clock's period last.
SIM_DIR      := $(BUILD)/sim
SIM_PROGRAM  := $(SIM_DIR)/obj/V$(BENCH_TOP)
SIM_PERIOD   := $(shell python3 -c 'import json; print(json.load(open("$(TOP_DESIGN)"))["clocks"][0]["period_ns"])')
SIM_MODELS   := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

$(eval $(call content_stamp,sim,$(TOP_FILES) $(BENCH_FILES) $(TOP_DESIGN),$(SIM_VERSION) $(SIM_OPTIONS)))

$(SIM_PROGRAM): $(STAMPS)/sim.sha256
	@mkdir -p $(SIM_DIR)
	$(call simulation_build,$(BENCH_TOP),$(SIM_DIR)/obj) \
	    $(SIM_MODELS) $(TOP_FILES) $(BENCH_FILES) > $(SIM_DIR)/build.log 2>&1 \
	    || { tail -30 $(SIM_DIR)/build.log; exit 1; }

sim: $(SIM_PROGRAM)
	@python3 -c 'import json; print("\n".join(json.load(open("$(TOP_DESIGN)"))["bench"]["plusargs"]))' > $(SIM_DIR)/runs.txt
	@failed=0; \
	while read -r plusargs; do \
	    name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
	    $(SIM_PROGRAM) +verilator+seed+1 $$plusargs +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/$$name.log 2>&1; \
	    if grep -v '^- ' $(SIM_DIR)/$$name.log | tail -1 | grep -q 'BENCH PASS' \
	            && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $(SIM_DIR)/$$name.log; then \
	        echo "sim $$plusargs: pass"; \
	    else \
	        echo "sim $$plusargs: FAIL, see $(SIM_DIR)/$$name.log"; failed=1; \
	    fi; \
	done < $(SIM_DIR)/runs.txt; \
	exit $$failed

.PHONY: sim

# ============================================================================
# Layout
# ============================================================================

-include flow/physical.mk
include flow/views.mk

# The netlist of the last layout stage, for the equivalence proof
TILE_LAYOUT_DB      ?= $(BUILD)/ofe_tile/4_place.odb
TILE_LAYOUT_NETLIST ?= $(BUILD)/ofe_tile/4_place.v
TILE_PLACE_TARGET   ?= ofe_tile-place
FLOORPLAN_CHECK     ?= floorplan-check-ofe_tile
PHYSICAL_RESULTS    ?= physical

$(eval $(call content_stamp,layout-netlist-tile,$(TILE_LAYOUT_DB) tools/write_netlist.tcl,$(PNR_VERSION)))

$(TILE_LAYOUT_NETLIST): $(STAMPS)/layout-netlist-tile.sha256
	LAYOUT_DB=$(TILE_LAYOUT_DB) LAYOUT_NETLIST=$@ $(PNR) tools/write_netlist.tcl > $(basename $@).netlist.log 2>&1 \
	    || { tail -20 $(basename $@).netlist.log; exit 1; }

# ============================================================================
# Equivalence
# ============================================================================

# The synthesized netlist stands for its stages, which guide the proof.
$(eval $(call content_stamp,equivalence-tile,$(TILE_LAYOUT_NETLIST) $(TILE_NETLIST) $(TILE_FILES) $(EQUIV_SCRIPT),\
    $(SYNTH_VERSION) $(EQUIV_VERSION) $(EQUIV_BUDGET)))

$(BUILD)/ofe_tile/equivalence/report.json: $(STAMPS)/equivalence-tile.sha256
	rm -f $@
	THREADS=$(THREADS) SYNTH=$(SYNTH) EQUIV=$(EQUIV) EQUIV_BUDGET_S=$(EQUIV_BUDGET) \
	    $(EQUIV_SCRIPT) ofe_tile $(TILE_LAYOUT_NETLIST) $(BUILD)/ofe_tile/synth/stages $(@D) \
	    "$(TILE_MACROS)" core_clk core_rst_n -- $(TILE_FILES) > $(BUILD)/ofe_tile/equivalence.log 2>&1 \
	    || { tail -20 $(BUILD)/ofe_tile/equivalence.log; rm -f $@; exit 1; }

equivalence-tile: $(BUILD)/ofe_tile/equivalence/report.json

.PHONY: equivalence-tile

# ============================================================================
# Sign-off
# ============================================================================

# Each run writes to a folder of its own, and fails the target by its exit.
# signoff_run NAME CONFIG OPTIONS
signoff_run = $(SIGNOFF) run $(2) $(3) --out $(BUILD)/signoff-runs/$(1) 2>&1 | tee $(BUILD)/signoff-runs/$(1).log

FUNCTION_CHECKS := lock,design,bench,mutants

# The tile is judged on its placed and stitched layout, the top on its
# netlist until it is placed.
TILE_EARLY_INPUT ?= $(BUILD)/ofe_tile/4_place.def
TOP_EARLY_INPUT  ?= $(TOP_NETLIST)

function-tile:
	@mkdir -p $(BUILD)/signoff-runs
	$(call signoff_run,ofe_tile.function,signoff/ofe_tile.toml,--only $(FUNCTION_CHECKS))

function-top:
	@mkdir -p $(BUILD)/signoff-runs
	$(call signoff_run,yacuiba_ofe.function,signoff/yacuiba_ofe.toml,--only $(FUNCTION_CHECKS))

early-tile: $(TILE_EARLY_INPUT)
	@mkdir -p $(BUILD)/signoff-runs
	$(call signoff_run,ofe_tile.early,signoff/ofe_tile.toml,--early $(TILE_EARLY_INPUT))

early-top: $(TOP_EARLY_INPUT)
	@mkdir -p $(BUILD)/signoff-runs
	$(call signoff_run,yacuiba_ofe.early,signoff/yacuiba_ofe.toml,--early $(TOP_EARLY_INPUT))

early: early-tile early-top

.PHONY: function-tile function-top early-tile early-top early

include tests/scan/scan.mk tests/reset/reset.mk
include tests/formal/formal.mk tests/mutants/mutants.mk
include flow/handoff.mk
include flow/antenna.mk
include flow/eco.mk
include flow/rc_compare.mk

# ============================================================================
# Continuous integration
# ============================================================================

# Each step runs whatever the others do, and the closing line counts them.
CI_STEPS := tools-present function-tile function-top synth-tile synth-top sdc-tile sdc-top \
            $(TILE_PLACE_TARGET) equivalence-tile early-tile early-top $(FLOORPLAN_CHECK) \
            scan-shift-tile scan-shift-top scan-shift-fails reset-x-tile reset-x-top reset-x-fails reset-edges-top reset-edges-fails \
            formal-count formal-count-fails antenna-check-fails views-check-extraction-fails \
            mutants-high-water

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); echo "ci: $$step passed in $$(( $$(date +%s) - start )) s"; \
	    else \
	        failed=$$((failed + 1)); echo "ci: $$step FAILED in $$(( $$(date +%s) - start )) s"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.PHONY: ci

# ============================================================================
# Everything
# ============================================================================

all: synth-tile synth-top sdc-tile sdc-top $(PHYSICAL_RESULTS) equivalence-tile

clean:
	rm -rf $(BUILD)/ofe_tile $(BUILD)/yacuiba_ofe $(BUILD)/base $(BUILD)/release $(BUILD)/gds_layers $(BUILD)/mutants $(BUILD)/sim $(BUILD)/stamps $(BUILD)/signoff-runs $(BUILD)/scan $(BUILD)/reset $(BUILD)/flat_timing $(BUILD)/layout_checks $(BUILD)/handoff \
	    $(BUILD)/formal $(BUILD)/fill_timing $(BUILD)/handoff_sdc $(BUILD)/view_checks $(BUILD)/density

.PHONY: all clean
