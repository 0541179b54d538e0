# ----------------------------------------------------------------------------
# handoff.mk
# Flat timing, layout checks, hand-off views and sign-off
# ----------------------------------------------------------------------------

# Whole runs hold the release bars, under which nothing may stay open
SIGNOFF_FLAGS    ?= --release

# The sign-off command's checks run side by side; their results do not depend
# on how many
SIGNOFF_JOBS     ?= $(THREADS)

# Steps run in a make of their own read the same makefiles
SUBMAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# toml_files CONFIG: the layout files and macro views that a sign-off configuration names
toml_files = $(shell python3 -c 'import sys, tomllib; config = tomllib.load(open(sys.argv[1], "rb")); \
             views = [view for macro in config.get("macro", []) for key in ("lef", "gds", "lib") if key in macro \
                      for view in (macro[key].values() if isinstance(macro[key], dict) else [macro[key]])]; \
             print(" ".join(list(config["files"].values()) + views))' $(1))

# toml_file CONFIG KEY: one entry of a configuration's [files]
toml_file = $(shell python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["files"][sys.argv[2]])' $(1) $(2))

# ============================================================================
# Flat timing
# ============================================================================

# Both levels' routed netlists and extracted parasitics, as the last whole
# sign-off run of each wrote them, one session for each mode and corner.
FLAT_DIR      := $(BUILD)/flat_timing
FLAT_SESSIONS := func:slow func:fast shift:slow shift:fast

flat_environment = LEVEL=yacuiba_ofe TILE_VIEWS=$(TILE_VIEW_DIR) \
                   FLAT_TOP_NETLIST=$(TOP_SIGNOFF_OUT)/layout/final.v FLAT_TOP_PARASITICS=$(TOP_SIGNOFF_OUT)/parasitics \
                   FLAT_TILE_NETLIST=$(TILE_SIGNOFF_OUT)/layout/final.v FLAT_TILE_PARASITICS=$(TILE_SIGNOFF_OUT)/parasitics

flat-timing: flow/flat_timing.tcl
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/summary.txt
	@failed=0; \
	for session in $(FLAT_SESSIONS); do \
	    mode=$${session%:*}; corner=$${session#*:}; name=$${mode}_$$corner; \
	    $(flat_environment) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORT=$(FLAT_DIR)/$$name.rpt \
	        $(PNR) -log $(FLAT_DIR)/$$name.log flow/flat_timing.tcl > /dev/null || failed=1; \
	    { grep -hE '^(setup|hold)  ' $(FLAT_DIR)/$$name.rpt 2>/dev/null | sed "s/^/$$mode $$corner  /"; \
	      grep -hE '^FAIL|^Error' $(FLAT_DIR)/$$name.log; \
	      grep -h '^Flat timing' $(FLAT_DIR)/$$name.log || echo "Flat timing FAILED  $$mode $$corner  see $(FLAT_DIR)/$$name.log"; \
	    } | tee -a $(FLAT_DIR)/summary.txt; \
	done; \
	exit $$failed

.PHONY: flat-timing

# ============================================================================
# Layout checks
# ============================================================================

LAYOUT_CHECK_DIR := $(BUILD)/layout_checks

# layout_check LEVEL CONFIG SIGNOFF_OUT: the routed level against its targets
define layout_check
layout-check-$(1): flow/check_layout.py flow/check_floorplan.py
	@mkdir -p $(LAYOUT_CHECK_DIR)
	TILE_VIEWS=$(TILE_VIEW_DIR) $(PYTHON) flow/check_layout.py --level $(1) --def $$(call toml_file,$(2),def) \
	    --settings flow/$(1)/settings.tcl --signoff-report $(3)/report.json | tee $(LAYOUT_CHECK_DIR)/$(1).log

.PHONY: layout-check-$(1)
endef

$(eval $(call layout_check,ofe_tile,signoff/ofe_tile.toml,$(TILE_SIGNOFF_OUT)))
$(eval $(call layout_check,yacuiba_ofe,signoff/yacuiba_ofe.toml,$(TOP_SIGNOFF_OUT)))

# The check must fail on a routed tile that is wrong on purpose, and for
# each planted fault
LAYOUT_FAULTS := 'FAIL  utilization' 'FAIL  outline' 'FAIL  south pin order' 'FAIL  signal layers used' \
                 'FAIL  feed points VDD' 'FAIL  static drop VDD'

layout-checks-fails: flow/check_layout.py tests/fixtures/bad_tile_routed.def tests/fixtures/bad_tile_report.json \
    tests/fixtures/widen_channel.py
	@mkdir -p $(LAYOUT_CHECK_DIR)
	@if $(PYTHON) flow/check_layout.py --level ofe_tile --def tests/fixtures/bad_tile_routed.def \
	        --settings flow/ofe_tile/settings.tcl --signoff-report tests/fixtures/bad_tile_report.json \
	        > $(LAYOUT_CHECK_DIR)/fixture.log 2>&1; then \
	    echo "layout check passed a bad layout"; exit 1; \
	fi
	@for fault in $(LAYOUT_FAULTS); do \
	    grep -q "^$$fault " $(LAYOUT_CHECK_DIR)/fixture.log || { tail -5 $(LAYOUT_CHECK_DIR)/fixture.log; \
	        echo "layout check missed the planted fault: $$fault"; exit 1; }; \
	done
	@grep -E "^($$(echo $(LAYOUT_FAULTS) | sed 's/ FAIL/|FAIL/g')) " $(LAYOUT_CHECK_DIR)/fixture.log
	@echo "layout check failed the bad layout, as it should"
	$(PYTHON) tests/fixtures/widen_channel.py --def $(call toml_file,signoff/yacuiba_ofe.toml,def) --tiles u_tile1 u_tile3 \
	    --shift 0.48 --output $(LAYOUT_CHECK_DIR)/wide_channel.def
	@if TILE_VIEWS=$(TILE_VIEW_DIR) $(PYTHON) flow/check_layout.py --level yacuiba_ofe --def $(LAYOUT_CHECK_DIR)/wide_channel.def \
	        --settings flow/yacuiba_ofe/settings.tcl > $(LAYOUT_CHECK_DIR)/wide_channel.log 2>&1; then \
	    echo "layout check passed a channel one site too wide"; exit 1; \
	fi
	@grep -E "^FAIL  channel u_tile0 u_tile1 +40.32 um" $(LAYOUT_CHECK_DIR)/wide_channel.log \
	    || { tail -5 $(LAYOUT_CHECK_DIR)/wide_channel.log; echo "layout check missed the 40.32 um channel"; exit 1; }
	@echo "layout check failed the 40.32 um channel, as it should"

layout-checks:
	@failed=0; \
	for level in ofe_tile yacuiba_ofe; do \
	    $(SUBMAKE) layout-check-$$level || failed=1; \
	done; \
	exit $$failed

.PHONY: layout-checks layout-checks-fails

# ============================================================================
# Hand-off views
# ============================================================================

# What each level hands on: its signed-off GDS, its abstract and timing
# views from its routed database, and the netlist and parasitics of the last
# whole sign-off run, on which the timing views are characterised. Nothing
# here is committed.

# handoff_copy TARGET SOURCE
define handoff_copy
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# Each mode's constraints in their sign-off form, with the files that they
# source from the project written in. They still source the sign-off
# command's helper, which an SoC team lacks, so they stay out of the
# hand-off and only feed its constraints.
HANDOFF_SDC_DIR   := $(BUILD)/handoff_sdc
HANDOFF_SDC_STAGE := $(FINAL_STAGE)

# handoff_sdc LEVEL MODE SIGNOFF_OUT: the sign-off form, and from it one
# hand-off file for each corner
define handoff_sdc
$(HANDOFF_SDC_DIR)/$(1)/$(1)_$(2).sdc: constraints/$(1)/$(2).sdc $(wildcard constraints/$(1)/budget.sdc)
	@mkdir -p $$(@D)
	$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    sys.stdout.write(re.sub(r"^source (constraints/\S+)$$$$", lambda m: open(m.group(1)).read(), text, flags=re.M))' $$< > $$@
$(foreach pair,$(HANDOFF_CORNERS),
$(call handoff_sdc_corner,$(1),$(2),$(3),$(firstword $(subst :, ,$(pair))),$(lastword $(subst :, ,$(pair)))))
endef

# handoff_sdc_corner LEVEL MODE SIGNOFF_OUT CORNER SIGNOFF_CORNER: the
# clock arrivals of the routed database at one corner, with the run's
# parasitics, written into the constraints as numbers
define handoff_sdc_corner
$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(4).sdc: $(HANDOFF_SDC_DIR)/$(1)/$(1)_$(2).sdc $(BUILD)/$(1)/$(HANDOFF_SDC_STAGE).odb \
    $(3)/parasitics/$(5).spef $(3)/report.json flow/handoff_sdc.tcl \
    $(if $(filter yacuiba_ofe,$(1)),$(TILE_VIEW_DIR)/ofe_tile_$(4).lib $(TILE_VIEW_DIR)/ofe_tile.lef)
	@mkdir -p $$(@D)
	LEVEL=$(1) TILE_VIEWS=$(TILE_VIEW_DIR) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(4) HANDOFF_SOURCE=$$< \
	    HANDOFF_ORIGIN=constraints/$(1)/$(2).sdc HANDOFF_DB=$(BUILD)/$(1)/$(HANDOFF_SDC_STAGE).odb HANDOFF_RUN=$(3) \
	    HANDOFF_OUTPUT=$$@ $(PNR) -log $(HANDOFF_SDC_DIR)/$(1)/$(1)_$(2)_$(4).log flow/handoff_sdc.tcl > /dev/null \
	    || { tail -20 $(HANDOFF_SDC_DIR)/$(1)/$(1)_$(2)_$(4).log; rm -f $$@; exit 1; }
	@grep '^Hand-off SDC  ' $(HANDOFF_SDC_DIR)/$(1)/$(1)_$(2)_$(4).log

HANDOFF_SDC_FILES += $(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(4).sdc
endef

# handoff_level LEVEL CONFIG SIGNOFF_OUT SPEF_RUN: the SPEF views come from
# the run whose parasitics the level's timing views were characterised on
define handoff_level
$(call handoff_copy,$(HANDOFF_DIR)/$(1)/$(1).gds,$(call toml_file,$(2),gds))
$(call handoff_copy,$(HANDOFF_DIR)/$(1)/$(1).v,$(3)/layout/final.v)
$(foreach pair,$(HANDOFF_CORNERS),
$(call handoff_copy,$(HANDOFF_DIR)/$(1)/$(1)_$(firstword $(subst :, ,$(pair))).spef,$(4)/parasitics/$(lastword $(subst :, ,$(pair))).spef))
$(foreach mode,func shift,
$(call handoff_sdc,$(1),$(mode),$(3)))

HANDOFF_VIEWS += $(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).v \
                 $(foreach pair,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(firstword $(subst :, ,$(pair))).spef) \
                 $(foreach mode,func shift,$(foreach pair,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(mode)_$(firstword $(subst :, ,$(pair))).sdc))
endef

# A release that keeps the base tile keeps the views of the base build
TILE_VIEW_RUN ?= $(TILE_SIGNOFF_OUT)

$(eval $(call handoff_level,ofe_tile,signoff/ofe_tile.toml,$(TILE_SIGNOFF_OUT),$(TILE_VIEW_RUN)))
$(eval $(call handoff_level,yacuiba_ofe,signoff/yacuiba_ofe.toml,$(TOP_SIGNOFF_OUT),$(TOP_SIGNOFF_OUT)))

$(eval $(call handoff_copy,$(HANDOFF_DIR)/ofe_tile/ofe_tile.lef,$(TILE_VIEW_DIR)/ofe_tile.lef))
$(foreach corner,$(PHYSICAL_CORNERS),$(eval $(call handoff_copy,$(HANDOFF_DIR)/ofe_tile/ofe_tile_$(corner).lib,$(TILE_VIEW_DIR)/ofe_tile_$(corner).lib)))

HANDOFF_VIEWS += $(HANDOFF_DIR)/ofe_tile/ofe_tile.lef $(foreach corner,$(PHYSICAL_CORNERS),$(HANDOFF_DIR)/ofe_tile/ofe_tile_$(corner).lib)

$(eval $(call handoff_copy,$(HANDOFF_DIR)/yacuiba_ofe/yacuiba_ofe.lef,$(TOP_VIEW_DIR)/yacuiba_ofe.lef))
$(foreach corner,$(PHYSICAL_CORNERS),$(eval $(call handoff_copy,$(HANDOFF_DIR)/yacuiba_ofe/yacuiba_ofe_$(corner).lib,$(TOP_VIEW_DIR)/yacuiba_ofe_$(corner).lib)))

HANDOFF_VIEWS += $(HANDOFF_DIR)/yacuiba_ofe/yacuiba_ofe.lef $(foreach corner,$(PHYSICAL_CORNERS),$(HANDOFF_DIR)/yacuiba_ofe/yacuiba_ofe_$(corner).lib)

# A view of the last sign-off run that is missing names the run to make
$(TILE_SIGNOFF_OUT)/%:
	@echo "$@ is missing: run the tile's whole sign-off (make signoff-run-tile)"; exit 1

$(TOP_SIGNOFF_OUT)/%:
	@echo "$@ is missing: run the top's whole sign-off (make signoff-run-top)"; exit 1

# The tile's views are always those of its routed database
handoff:
	$(SUBMAKE) TILE_ABSTRACT_STAGE=$(FINAL_STAGE) handoff-views

handoff-views: $(HANDOFF_VIEWS)
	@cd $(HANDOFF_DIR) && sha256sum $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_VIEWS)) > SHA256SUMS
	@echo "$(words $(HANDOFF_VIEWS)) views in $(HANDOFF_DIR), listed in $(HANDOFF_DIR)/SHA256SUMS"

.PHONY: handoff handoff-views

# ============================================================================
# Hand-off constraints
# ============================================================================

handoff-sdc: $(HANDOFF_SDC_FILES)

# Each level's hand-off constraints are timed on its hand-off views and the
# kit's libraries alone, one mode and corner in each session, and their
# worst slacks compared with those of the last whole sign-off run.
HANDOFF_SDC_CHECK_DIR     := $(HANDOFF_SDC_DIR)/check
HANDOFF_SDC_CHECK_CORNERS := slow fast
HANDOFF_SDC_SESSIONS      := $(foreach level,ofe_tile yacuiba_ofe,$(foreach mode,func shift,\
                             $(foreach corner,$(HANDOFF_SDC_CHECK_CORNERS),$(level):$(mode):$(corner))))
HANDOFF_SDC_VERDICTS      := '^(pass|FAIL|Hand-off SDC check)'

HANDOFF_SDC_CHECK_INPUTS := $(TILE_SIGNOFF_OUT)/report.json $(TOP_SIGNOFF_OUT)/report.json $(HANDOFF_DIR)/ofe_tile/ofe_tile.lef \
                            $(foreach level,ofe_tile yacuiba_ofe,$(HANDOFF_DIR)/$(level)/$(level).v \
                            $(foreach corner,$(HANDOFF_SDC_CHECK_CORNERS),$(HANDOFF_DIR)/$(level)/$(level)_$(corner).spef \
                            $(HANDOFF_DIR)/ofe_tile/ofe_tile_$(corner).lib \
                            $(foreach mode,func shift,$(HANDOFF_DIR)/$(level)/$(level)_$(mode)_$(corner).sdc)))

# handoff_sdc_check LEVEL MODE CORNER SDC REPORT LOG: one session
handoff_sdc_check = LEVEL=$(1) TILE_VIEWS=$(HANDOFF_DIR)/ofe_tile CHECK_MODE=$(2) CHECK_CORNER=$(3) \
                    CHECK_VIEWS=$(HANDOFF_DIR) CHECK_SDC=$(4) CHECK_REPORT=$(5) \
                    $(PNR) flow/check_handoff_sdc.tcl > $(6) 2>&1

handoff-sdc-check: $(HANDOFF_SDC_CHECK_INPUTS) flow/check_handoff_sdc.tcl
	@mkdir -p $(HANDOFF_SDC_CHECK_DIR)
	@failed=0; \
	for session in $(HANDOFF_SDC_SESSIONS); do \
	    IFS=: read -r level mode corner <<< "$$session"; \
	    name=$${level}_$${mode}_$$corner; log=$(HANDOFF_SDC_CHECK_DIR)/$$name.log; \
	    run=$$(if [ $$level = ofe_tile ]; then echo $(TILE_SIGNOFF_OUT); else echo $(TOP_SIGNOFF_OUT); fi); \
	    $(call handoff_sdc_check,$$level,$$mode,$$corner,$(HANDOFF_DIR)/$$level/$$name.sdc,$$run/report.json,$$log) \
	        || failed=1; \
	    grep -E $(HANDOFF_SDC_VERDICTS) $$log | sed "s/^/$$level $$mode $$corner  /"; \
	    grep -q '^Hand-off SDC check' $$log || { tail -5 $$log; echo "hand-off SDC check stopped without a verdict, see $$log"; failed=1; }; \
	done; \
	exit $$failed

# handoff_sdc_fails NAME SDC FAULT: the check must fail on the tile's
# functional constraints at the slow corner for the planted fault
define handoff_sdc_fails
	@if $(call handoff_sdc_check,ofe_tile,func,slow,$(2),$(TILE_SIGNOFF_OUT)/report.json,$(HANDOFF_SDC_CHECK_DIR)/fails_$(1).log); then \
	    echo "hand-off SDC check passed $(2)"; exit 1; \
	elif ! grep -q '^Hand-off SDC check FAILED' $(HANDOFF_SDC_CHECK_DIR)/fails_$(1).log \
	        || ! grep -q '^FAIL  $(3) ' $(HANDOFF_SDC_CHECK_DIR)/fails_$(1).log; then \
	    tail -20 $(HANDOFF_SDC_CHECK_DIR)/fails_$(1).log; echo "hand-off SDC check stopped without failing $(2) for $(3)"; exit 1; \
	fi
	@grep -E '^FAIL' $(HANDOFF_SDC_CHECK_DIR)/fails_$(1).log
	@echo "hand-off SDC check failed $(2), as it should"
endef

# The check must fail on the sign-off form, which sources the helper, on a
# copy of the hand-off file with 0.20 ns more hold uncertainty, and on one
# whose output maxima are 10 ps larger
handoff-sdc-check-fails: $(HANDOFF_SDC_DIR)/ofe_tile/ofe_tile_func.sdc $(HANDOFF_DIR)/ofe_tile/ofe_tile_func_slow.sdc \
    $(HANDOFF_DIR)/ofe_tile/ofe_tile.v $(HANDOFF_DIR)/ofe_tile/ofe_tile_slow.spef $(TILE_SIGNOFF_OUT)/report.json \
    flow/check_handoff_sdc.tcl
	@mkdir -p $(HANDOFF_SDC_CHECK_DIR)
	$(call handoff_sdc_fails,signoff_form,$(HANDOFF_SDC_DIR)/ofe_tile/ofe_tile_func.sdc,source)
	sed 's/^set_clock_uncertainty -hold  0.05 /set_clock_uncertainty -hold  0.25 /' $(HANDOFF_DIR)/ofe_tile/ofe_tile_func_slow.sdc \
	    > $(HANDOFF_SDC_CHECK_DIR)/wide_hold.sdc
	@grep -q '^set_clock_uncertainty -hold  0.25 ' $(HANDOFF_SDC_CHECK_DIR)/wide_hold.sdc \
	    || { echo "no hold uncertainty to widen in $(HANDOFF_DIR)/ofe_tile/ofe_tile_func_slow.sdc"; exit 1; }
	$(call handoff_sdc_fails,wide_hold,$(HANDOFF_SDC_CHECK_DIR)/wide_hold.sdc,hold inside)
	$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); sys.stdout.write(re.sub(r"^(set_output_delay .*-max )([-0-9.]+)", \
	    lambda match: match.group(1) + format(float(match.group(2)) + 0.010, ".3f"), text, flags=re.M))' \
	    $(HANDOFF_DIR)/ofe_tile/ofe_tile_func_slow.sdc > $(HANDOFF_SDC_CHECK_DIR)/late_outputs.sdc
	@! cmp -s $(HANDOFF_DIR)/ofe_tile/ofe_tile_func_slow.sdc $(HANDOFF_SDC_CHECK_DIR)/late_outputs.sdc \
	    || { echo "no output maximum to move in $(HANDOFF_DIR)/ofe_tile/ofe_tile_func_slow.sdc"; exit 1; }
	$(call handoff_sdc_fails,late_outputs,$(HANDOFF_SDC_CHECK_DIR)/late_outputs.sdc,setup outputs)

.PHONY: handoff-sdc handoff-sdc-check handoff-sdc-check-fails

# ============================================================================
# Sign-off
# ============================================================================

# Every level is built to the files that its configuration names, tile
# first, and the top on the tile's routed views. Each whole run has its own
# folder. The project's own checks then run on the routed layouts. Every
# step runs whatever the others do, and the closing line counts them.
ROUTED_LAYOUT := TILE_ABSTRACT_STAGE=$(FINAL_STAGE) TILE_LAYOUT_DB=$(BUILD)/ofe_tile/$(FINAL_STAGE).odb \
                 TILE_LAYOUT_NETLIST=$(BUILD)/ofe_tile/$(FINAL_STAGE).v TOP_SCAN_DB=$(BUILD)/yacuiba_ofe/$(FINAL_STAGE).odb

signoff-build-tile:
	$(SUBMAKE) $(call toml_files,signoff/ofe_tile.toml)

signoff-build-top:
	$(SUBMAKE) $(ROUTED_LAYOUT) $(call toml_files,signoff/yacuiba_ofe.toml)

signoff-run-tile:
	@mkdir -p $(SIGNOFF_RUNS)
	$(SIGNOFF) run signoff/ofe_tile.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(TILE_SIGNOFF_OUT) 2>&1 | tee $(TILE_SIGNOFF_OUT).log

signoff-run-top:
	@mkdir -p $(SIGNOFF_RUNS)
	$(SIGNOFF) run signoff/yacuiba_ofe.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(TOP_SIGNOFF_OUT) 2>&1 | tee $(TOP_SIGNOFF_OUT).log

# A release run of a level over 10,000 cells leaves the kit's full rule deck
# out, and with it the filler width and space rules, which only that deck
# holds. Each level's DRC therefore runs once more without the release bars,
# in a folder of its own, where the configurations' decks.extra_rules takes
# the full deck in. The step fails unless the DRC passed and the run printed
# no note that the full deck was left out.
full_deck_verdict = grep -q '^PASS  drc ' $(1) && grep -q '^SIGNOFF PARTIAL ' $(1) \
                    && ! grep -q 'extra rules were not run' $(1)

# signoff_full_deck LEVEL CONFIG
define signoff_full_deck
	@mkdir -p $(SIGNOFF_RUNS)
	$(SIGNOFF) run $(2) --only drc -j $(SIGNOFF_JOBS) --out $(SIGNOFF_RUNS)/$(1).full_deck 2>&1 \
	    | tee $(SIGNOFF_RUNS)/$(1).full_deck.log
	@$(call full_deck_verdict,$(SIGNOFF_RUNS)/$(1).full_deck.log) \
	    || { echo "$(1): DRC with the kit's full rule deck did not pass, see $(SIGNOFF_RUNS)/$(1).full_deck.log"; exit 1; }
	@echo "$(1): DRC with the kit's full rule deck passed"
endef

signoff-full-deck-tile:
	$(call signoff_full_deck,ofe_tile,signoff/ofe_tile.toml)

signoff-full-deck-top:
	$(call signoff_full_deck,yacuiba_ofe,signoff/yacuiba_ofe.toml)

# The verdict must refuse a log whose run left the full deck out and one
# whose DRC failed
signoff-full-deck-fails:
	@for log in tests/fixtures/bad_full_deck_left_out.log tests/fixtures/bad_full_deck_failed.log; do \
	    if $(call full_deck_verdict,$$log); then echo "full-deck verdict passed $$log"; exit 1; fi; \
	    echo "full-deck verdict refused $$log, as it should"; \
	done

.PHONY: signoff-full-deck-tile signoff-full-deck-top signoff-full-deck-fails

# Sign-off's DRC at the top reads each signed-off tile as a black box with
# its drawn metal and without its fill, so the filler space between the
# top's fill and a tile's is judged here, on the merged top GDS, for every
# filler layer of the kit's full rule deck at that deck's own space
FILL_SEAMS_DIR    := $(BUILD)/fill_seams
FILL_SEAM_LAYERS  := Activ Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2
fill_seam_check    = $(PYTHON) flow/check_fill_seams.py --gds $(1) --top yacuiba_ofe --block ofe_tile \
                     --drawn $(FILL_SEAM_LAYERS)

fill-seams: flow/check_fill_seams.py $(TOP_GDS)
	@mkdir -p $(FILL_SEAMS_DIR)
	$(call fill_seam_check,$(TOP_GDS)) 2>&1 | grep -v '^Warning' | tee $(FILL_SEAMS_DIR)/yacuiba_ofe.log

# The check must fail a block whose fill stands 1 um from the level's on
# TopMetal2, as release 1.4's top did, and pass the other layers
fill-seams-fails: flow/check_fill_seams.py tests/fixtures/bad_fill_seams.py
	@mkdir -p $(FILL_SEAMS_DIR)
	$(PYTHON) tests/fixtures/bad_fill_seams.py --output $(FILL_SEAMS_DIR)/bad.gds
	@if $(call fill_seam_check,$(FILL_SEAMS_DIR)/bad.gds) > $(FILL_SEAMS_DIR)/bad.log 2>&1; then \
	    cat $(FILL_SEAMS_DIR)/bad.log; echo "fill seam check passed $(FILL_SEAMS_DIR)/bad.gds"; exit 1; \
	fi
	@grep -q '^TopMetal2 .* FAIL$$' $(FILL_SEAMS_DIR)/bad.log && grep -q '^Metal1 .* pass$$' $(FILL_SEAMS_DIR)/bad.log \
	    && grep -q '^Fill seam check FAILED on 1 layers$$' $(FILL_SEAMS_DIR)/bad.log \
	    || { cat $(FILL_SEAMS_DIR)/bad.log; echo "fill seam check did not fail TopMetal2 alone"; exit 1; }
	@grep -E 'FAIL|apart' $(FILL_SEAMS_DIR)/bad.log
	@echo "fill seam check failed $(FILL_SEAMS_DIR)/bad.gds on TopMetal2, as it should"

.PHONY: fill-seams fill-seams-fails

# The hand-off views and their checks follow the layout checks, since the
# views and constraints come from the same runs.
SIGNOFF_STEPS := signoff-build-tile signoff-run-tile signoff-build-top signoff-run-top \
                 signoff-full-deck-tile signoff-full-deck-top signoff-full-deck-fails \
                 floorplan-checks floorplan-checks-routed clock-check-routed clock-check-fails clock-check-routed-fails scan-shift-tile scan-shift-top \
                 scan-shift-fails reset-x-tile reset-x-top reset-x-fails reset-edges-top reset-edges-fails layout-checks layout-checks-fails \
                 flat-timing fill-timing flat-fill-timing density-report spare-report spare-report-fails spare-pictures revision-report revision-report-fails handoff views-check views-check-fails views-check-extraction-fails \
                 handoff-sdc-check handoff-sdc-check-fails antenna-check antenna-check-fails fill-seams fill-seams-fails \
                 mutants-high-water

signoff:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	    start=$$(date +%s); \
	    if $(SUBMAKE) $(ROUTED_LAYOUT) $$step; then \
	        passed=$$((passed + 1)); echo "signoff: $$step passed in $$(( $$(date +%s) - start )) s"; \
	    else \
	        failed=$$((failed + 1)); echo "signoff: $$step FAILED in $$(( $$(date +%s) - start )) s"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.PHONY: signoff signoff-build-tile signoff-build-top signoff-run-tile signoff-run-top

# ============================================================================
# Fill and timing
# ============================================================================

# Each level's worst slacks with the fill as grounded metal and without it,
# one session for each mode, corner and case; the summary gives the shifts
FILL_TIMING_DIR := $(BUILD)/fill_timing

fill-timing: flow/fill_timing.tcl $(BUILD)/ofe_tile/$(FINAL_STAGE).odb $(BUILD)/yacuiba_ofe/$(FINAL_STAGE).odb
	@mkdir -p $(FILL_TIMING_DIR)
	@rm -f $(FILL_TIMING_DIR)/summary.txt
	@failed=0; \
	for level in ofe_tile yacuiba_ofe; do for mode in func shift; do for corner in slow fast; do \
	    for fill in 0 1; do \
	        name=$${level}_$${mode}_$${corner}_$$fill; \
	        $(call level_environment,$$level) FILL_CORNER=$$corner FILL_MODE=$$mode FILL_AS_GROUND=$$fill \
	            FILL_REPORT=$(FILL_TIMING_DIR)/$$name.rpt $(PNR) -log $(FILL_TIMING_DIR)/$$name.log flow/fill_timing.tcl \
	            > /dev/null || { echo "fill timing FAILED  $$name, see $(FILL_TIMING_DIR)/$$name.log"; failed=1; }; \
	    done; \
	    base=$(FILL_TIMING_DIR)/$${level}_$${mode}_$${corner}; \
	    paste $${base}_0.rpt $${base}_1.rpt | awk -v name="$$level $$mode $$corner" \
	        '$$1 == "setup" || $$1 == "hold" { printf "%-28s %-5s without %8.4f  with %8.4f  shift %+7.4f ns\n", name, $$1, $$2, $$5, $$5 - $$2 } \
	         $$1 == "net_capacitance_pf" { printf "%-28s cap   without %8.1f  with %8.1f  shift %+6.2f%%\n", name, $$2, $$4, 100 * ($$4 / $$2 - 1) }' \
	        | tee -a $(FILL_TIMING_DIR)/summary.txt; \
	done; done; done; \
	exit $$failed

# Flat timing of both levels on the same extractions, without the fill and
# with it as ground, one session for each mode, corner and case. Each
# level's parasitics of a mode and corner come from fill-timing's sessions,
# which must have run; the summary gives the flat shifts.
FLAT_FILL_DIR := $(FILL_TIMING_DIR)/flat

flat-fill-timing: flow/flat_timing.tcl $(TILE_SIGNOFF_OUT)/layout/final.v $(TOP_SIGNOFF_OUT)/layout/final.v
	@mkdir -p $(FLAT_FILL_DIR)
	@rm -f $(FLAT_FILL_DIR)/summary.txt
	@failed=0; \
	for session in $(FLAT_SESSIONS); do \
	    mode=$${session%:*}; corner=$${session#*:}; \
	    suffix=; for pair in $(HANDOFF_CORNERS); do [ $${pair%%:*} = $$corner ] && suffix=$${pair#*:}; done; \
	    [ -n "$$suffix" ] || { echo "flat fill timing: no sign-off corner for $$corner"; exit 1; }; \
	    for fill in 0 1; do \
	        case_dir=$(FLAT_FILL_DIR)/$${mode}_$${corner}_$$fill; name=$${mode}_$${corner}_$$fill; \
	        for level in ofe_tile yacuiba_ofe; do \
	            spef=$(FILL_TIMING_DIR)/$${level}_$${mode}_$${corner}_$$fill.spef; \
	            [ -s $$spef ] || { echo "flat fill timing: $$spef is missing, run make fill-timing"; exit 1; }; \
	            mkdir -p $$case_dir/$$level; cp $$spef $$case_dir/$$level/$$suffix.spef; \
	        done; \
	        LEVEL=yacuiba_ofe TILE_VIEWS=$(TILE_VIEW_DIR) FLAT_TOP_NETLIST=$(TOP_SIGNOFF_OUT)/layout/final.v \
	            FLAT_TILE_NETLIST=$(TILE_SIGNOFF_OUT)/layout/final.v FLAT_TOP_PARASITICS=$$case_dir/yacuiba_ofe \
	            FLAT_TILE_PARASITICS=$$case_dir/ofe_tile FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	            FLAT_REPORT=$(FLAT_FILL_DIR)/$$name.rpt $(PNR) -log $(FLAT_FILL_DIR)/$$name.log flow/flat_timing.tcl > /dev/null \
	            || { echo "flat fill timing FAILED  $$name, see $(FLAT_FILL_DIR)/$$name.log"; failed=1; }; \
	        grep -q '^Flat timing passed' $(FLAT_FILL_DIR)/$$name.rpt 2>/dev/null || failed=1; \
	    done; \
	    paste $(FLAT_FILL_DIR)/$${mode}_$${corner}_0.rpt $(FLAT_FILL_DIR)/$${mode}_$${corner}_1.rpt \
	        | awk -v name="flat $$mode $$corner" '$$1 == "setup" || $$1 == "hold" { \
	            printf "%-28s %-5s without %8.3f  with %8.3f  shift %+7.3f ns\n", name, $$1, $$2, $$6, $$6 - $$2 }' \
	        | tee -a $(FLAT_FILL_DIR)/summary.txt; \
	done; \
	[ $$(grep -c . $(FLAT_FILL_DIR)/summary.txt) -eq $$(( 2 * $(words $(FLAT_SESSIONS)) )) ] \
	    || { echo "flat fill timing: the summary lacks lines"; failed=1; }; \
	exit $$failed

.PHONY: fill-timing flat-fill-timing

# ============================================================================
# Density
# ============================================================================

# Each layer's density over the whole level and its lowest and highest
# window, in the GDS that sign-off reads
density-report: flow/density_report.py $(TILE_GDS) $(TOP_GDS)
	@mkdir -p $(BUILD)/density
	$(PYTHON) flow/density_report.py --gds $(TILE_GDS) --top ofe_tile | tee $(BUILD)/density/ofe_tile.txt
	$(PYTHON) flow/density_report.py --gds $(TOP_GDS) --top yacuiba_ofe | tee $(BUILD)/density/yacuiba_ofe.txt

.PHONY: density-report
