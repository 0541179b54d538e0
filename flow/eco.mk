# ----------------------------------------------------------------------------
# eco.mk
# Metal-only change of a released level, tried on a case
# ----------------------------------------------------------------------------

ECO_DIR     := $(BUILD)/eco
ECO_CASES   := tests/cases/eco
ECO_CORNERS := slow fast

# The release databases that a change starts from, with their spare
# manifest, reset points, fill rules and GDS
ECO_RELEASE_ofe_tile    ?= $(BUILD)/ofe_tile
ECO_RELEASE_yacuiba_ofe ?= $(BUILD)/yacuiba_ofe

# The cells that the patch synthesis may use: the gate kinds of the spare
# clusters, the plain twin of their scan flop, and the ties
ECO_SPARE_CELLS := sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_a21o_1 sg13g2_o21ai_1 sg13g2_mux2_1 \
                   sg13g2_xor2_1 sg13g2_buf_2 sg13g2_dfrbpq_1 sg13g2_tielo sg13g2_tiehi

ECO_TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
ECO_LIBERTY  := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Sign-off's electrical check allows a cell output at most this many loads,
# so the patch taps no release net that has no room left
ECO_MAX_FANOUT := 8

# eco_files LEVEL FILES: the level's RTL with the case's modules in place of their own
eco_files = $(foreach file,$(2),$(or $(wildcard $(ECO_CASES)/$(1)/$(notdir $(file))),$(file)))

# The release sign-off run whose parasitics time the level before the change
eco_signoff_spef = $(if $(filter ofe_tile,$(1)),$(TILE_SIGNOFF_OUT),$(TOP_SIGNOFF_OUT))/parasitics/$(call signoff_corner,$(2)).spef

# ============================================================================
# Stage
# ============================================================================

# eco_stage LEVEL FILES MACROS BLACKBOXES KEPT_MODULES MORE_LIBERTY
define eco_stage
eco-stage-$(1): tools/synth_patch.tcl flow/eco_patch.py flow/eco_def.py flow/scripts/eco_metal.tcl flow/scripts/load.tcl
	@for file in $(wildcard $(ECO_CASES)/$(1)/*.sv); do \
	    case " $(notdir $(2)) " in *" $$$$(basename $$$$file) "*) ;; \
	        *) echo "eco: $$$$file replaces no RTL file of $(1)"; exit 1;; esac; \
	done
	@test -s $(ECO_RELEASE_$(1))/8_fill.odb || { echo "eco: no release database $(ECO_RELEASE_$(1))/8_fill.odb"; exit 1; }
	rm -rf $(ECO_DIR)/$(1) && mkdir -p $(ECO_DIR)/$(1)/synth

	LAYOUT_DB=$(ECO_RELEASE_$(1))/8_fill.odb LAYOUT_NETLIST=$(ECO_DIR)/$(1)/release.v \
	    $(PNR) -log $(ECO_DIR)/$(1)/release_netlist.log tools/write_netlist.tcl > /dev/null
	SYNTH_TOP=$(1) SYNTH_OUTPUT=$(ECO_DIR)/$(1)/synth SYNTH_FILES="$(call eco_files,$(1),$(2))" \
	    SYNTH_MACROS="$(3)" SYNTH_BLACKBOXES="$(4)" SYNTH_KEPT_MODULES="$(5)" SYNTH_PARAMETERS="" \
	    SYNTH_SDC=constraints/$(1)/func.sdc SYNTH_CELLS="$(ECO_SPARE_CELLS)" THREADS=$(THREADS) \
	    $(SYNTH) tools/synth_patch.tcl > $(ECO_DIR)/$(1)/synth/synth.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/$(1)/synth/synth.log; exit 1; }
	@$(call synthesis_log_check,$(ECO_DIR)/$(1)/synth/synth.log)

	# A spare whose pin the route cannot reach beside the held wiring is left
	# out and the patch made again, at most twice. Only the scan enable is
	# held, as sign-off's equivalence holds it: with test_mode held too, a
	# release net equal to the core reset only while test_mode is 0 stood in
	# for the reset, and the proof failed.
	@avoided=; for attempt in 1 2 3; do \
	    $(PYTHON) flow/eco_patch.py --release $(ECO_DIR)/$(1)/release.v --changed $(ECO_DIR)/$(1)/synth/$(1).v \
	        --liberty $(ECO_LIBERTY) $(foreach macro,$(3),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib) $(6) \
	        --def $(ECO_RELEASE_$(1))/8_fill.def --spares $(ECO_RELEASE_$(1))/spares.json \
	        $(if $(wildcard $(ECO_RELEASE_$(1))/spares/reset_points.txt),--reset-points $(ECO_RELEASE_$(1))/spares/reset_points.txt) \
	        --hold scan_en=0 --ignore 'scan_out*' --max-fanout $(ECO_MAX_FANOUT) --avoid $$$$avoided \
	        --edits $(ECO_DIR)/$(1)/edits.txt --report $(ECO_DIR)/$(1)/patch.txt || exit 1; \
	    $(call level_environment,$(1)) ECO_STEP=patch ECO_DIR=$(ECO_DIR)/$(1) ECO_START=$(ECO_RELEASE_$(1)) \
	        ECO_EDITS=$(ECO_DIR)/$(1)/edits.txt $(PNR) -log $(ECO_DIR)/$(1)/1_patch.log flow/scripts/eco_metal.tcl > /dev/null \
	        || { tail -20 $(ECO_DIR)/$(1)/1_patch.log; exit 1; }; \
	    $(PYTHON) flow/eco_def.py trim --patched $(ECO_DIR)/$(1)/patched.def --changes $(ECO_DIR)/$(1)/changes_patch.txt \
	        --lef $(ECO_TECH_LEF) --output $(ECO_DIR)/$(1)/trimmed.def --changes-out $(ECO_DIR)/$(1)/changes.txt \
	        | tee $(ECO_DIR)/$(1)/trim.txt || exit 1; \
	    rm -f $(ECO_DIR)/$(1)/unreachable.txt; \
	    if $(call level_environment,$(1)) ECO_STEP=route ECO_DIR=$(ECO_DIR)/$(1) ECO_START=$(ECO_RELEASE_$(1)) \
	        $(PNR) -log $(ECO_DIR)/$(1)/2_route.log flow/scripts/eco_metal.tcl > /dev/null; then break; fi; \
	    tail -20 $(ECO_DIR)/$(1)/2_route.log; \
	    unreachable=$$$$(cat $(ECO_DIR)/$(1)/unreachable.txt 2>/dev/null); \
	    if [ -z "$$$$unreachable" ] || [ $$$$attempt -eq 3 ]; then exit 1; fi; \
	    avoided="$$$$avoided $$$$unreachable"; \
	    cp $(ECO_DIR)/$(1)/2_route.log $(ECO_DIR)/$(1)/2_route_try$$$$attempt.log; \
	    echo "eco: the route could not reach the pins of" $$$$unreachable", so the patch is made again without them"; \
	done
	$(PYTHON) flow/eco_def.py splice --trimmed $(ECO_DIR)/$(1)/trimmed.def --routed $(ECO_DIR)/$(1)/routed.def \
	    --changes $(ECO_DIR)/$(1)/changes_routed.txt --output $(ECO_DIR)/$(1)/spliced.def

	$(PYTHON) flow/eco_def.py fill-rules --rules $(ECO_RELEASE_$(1))/fill/rules.json --folder $(ECO_DIR)/$(1)/fill
	$(call level_environment,$(1)) ECO_STEP=finish ECO_DIR=$(ECO_DIR)/$(1) ECO_START=$(ECO_RELEASE_$(1)) \
	    $(PNR) -log $(ECO_DIR)/$(1)/3_finish.log flow/scripts/eco_metal.tcl > /dev/null \
	    || { tail -20 $(ECO_DIR)/$(1)/3_finish.log; exit 1; }
	@grep -h '^ECO' $(ECO_DIR)/$(1)/1_patch.log $(ECO_DIR)/$(1)/2_route.log $(ECO_DIR)/$(1)/3_finish.log
	$(PYTHON) flow/eco_def.py compare --start $(ECO_RELEASE_$(1))/8_fill.def --final $(ECO_DIR)/$(1)/8_fill.def \
	    --changes $(ECO_DIR)/$(1)/changes_routed.txt --lef $(ECO_TECH_LEF) --report $(ECO_DIR)/$(1)/wires.txt

	LAYOUT_DB=$(ECO_DIR)/$(1)/8_fill.odb LAYOUT_NETLIST=$(ECO_DIR)/$(1)/8_fill.v \
	    $(PNR) -log $(ECO_DIR)/$(1)/final_netlist.log tools/write_netlist.tcl > /dev/null

.PHONY: eco-stage-$(1)
endef

# ============================================================================
# GDS
# ============================================================================

# The streamed change takes the release's Activ fill, since no cell moved
eco-gds-ofe_tile:
	$(PYTHON) flow/scripts/gds.py --def $(ECO_DIR)/ofe_tile/8_fill.def --top ofe_tile --tech-dir $(ECO_DIR)/ofe_tile/gds_tech \
	    --macros $(TILE_MACROS) --output $(ECO_DIR)/ofe_tile/ofe_tile_streamed.gds > $(ECO_DIR)/ofe_tile/gds.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/ofe_tile/gds.log; exit 1; }
	$(PYTHON) flow/eco_gds.py --streamed $(ECO_DIR)/ofe_tile/ofe_tile_streamed.gds --release $(ECO_RELEASE_ofe_tile)/ofe_tile.gds \
	    --top ofe_tile --output $(ECO_DIR)/ofe_tile/ofe_tile.gds | tee $(ECO_DIR)/ofe_tile/activ.txt

eco-gds-yacuiba_ofe:
	$(PYTHON) flow/scripts/gds_top.py --def $(ECO_DIR)/yacuiba_ofe/8_fill.def --top yacuiba_ofe \
	    --tech-dir $(ECO_DIR)/yacuiba_ofe/gds_tech --macros $(TOP_MACROS) \
	    --block ofe_tile $(TILE_VIEW_DIR)/ofe_tile.lef $(TILE_GDS) --output $(ECO_DIR)/yacuiba_ofe/yacuiba_ofe_streamed.gds \
	    > $(ECO_DIR)/yacuiba_ofe/gds.log 2>&1 || { tail -20 $(ECO_DIR)/yacuiba_ofe/gds.log; exit 1; }
	$(PYTHON) flow/eco_gds.py --streamed $(ECO_DIR)/yacuiba_ofe/yacuiba_ofe_streamed.gds \
	    --release $(ECO_RELEASE_yacuiba_ofe)/yacuiba_ofe.gds --top yacuiba_ofe --output $(ECO_DIR)/yacuiba_ofe/yacuiba_ofe.gds \
	    | tee $(ECO_DIR)/yacuiba_ofe/activ.txt

.PHONY: eco-gds-ofe_tile eco-gds-yacuiba_ofe

# ============================================================================
# Timing before and after
# ============================================================================

# The release on its sign-off parasitics, where its sign-off run left them,
# and both the release and the change on the same extraction with the
# technology LEF's via resistances, which sign-off's extraction also takes
define eco_timing
eco-timing-$(1):
	@mkdir -p $(ECO_DIR)/$(1)/timing $(ECO_DIR)/$(1)/parasitics
	@rm -f $(ECO_DIR)/$(1)/timing/summary.txt
	@for corner in $(ECO_CORNERS); do \
	    suffix=; for pair in $(HANDOFF_CORNERS); do [ $$$${pair%%:*} = $$$$corner ] && suffix=$$$${pair#*:}; done; \
	    signoff_spef=$$$$(dirname $(call eco_signoff_spef,$(1),slow))/$$$$suffix.spef; \
	    cases="release:$(ECO_RELEASE_$(1))/8_fill.odb:$(ECO_DIR)/$(1)/timing/release_$$$$corner.spef \
	           change:$(ECO_DIR)/$(1)/8_fill.odb:$(ECO_DIR)/$(1)/parasitics/$$$$suffix.spef"; \
	    [ -s $$$$signoff_spef ] && cases="signoff:$(ECO_RELEASE_$(1))/8_fill.odb:$$$$signoff_spef $$$$cases"; \
	    for case in $$$$cases; do \
	        IFS=: read -r name database spef <<< "$$$$case"; \
	        $(call level_environment,$(1)) ECO_STEP=timing ECO_DIR=$(ECO_DIR)/$(1) ECO_START=$(ECO_RELEASE_$(1)) \
	            ECO_CORNER=$$$$corner ECO_DB=$$$$database ECO_SPEF=$$$$spef ECO_REPORT=$(ECO_DIR)/$(1)/timing/$$$${name}_$$$$corner.rpt \
	            $(PNR) -log $(ECO_DIR)/$(1)/timing/$$$${name}_$$$$corner.log flow/scripts/eco_metal.tcl > /dev/null || exit 1; \
	    done; \
	    for check in setup hold spare_setup spare_hold; do \
	        printf "%-5s %-11s" $$$$corner $$$$check; \
	        for name in signoff release change; do \
	            report=$(ECO_DIR)/$(1)/timing/$$$${name}_$$$$corner.rpt; \
	            [ -s $$$$report ] && awk -v check=$$$$check -v name=$$$$name '$$$$1 == check { printf "  %s %8s", name, $$$$2 == "none" ? "none" : sprintf("%.4f", $$$$2) }' $$$$report; \
	        done; \
	        awk -v check=$$$$check '$$$$1 == check { printf " ns  %s\n", $$$$3 }' $(ECO_DIR)/$(1)/timing/change_$$$$corner.rpt; \
	    done | tee -a $(ECO_DIR)/$(1)/timing/summary.txt; \
	done
	@cp $(ECO_DIR)/$(1)/parasitics/slow_1p08V_125C.spef $(ECO_DIR)/$(1)/8_fill.spef

.PHONY: eco-timing-$(1)
endef

# eco_main_synthesis LEVEL FILES MACROS BLACKBOXES KEPT_MODULES: the case's
# RTL synthesized as the level's own synthesis does, for the case's sign-off
# (equivalence with the layout, and the record's cell count). The patch
# synthesis in spare-cell functions has about 7% more cells (17,443 against
# 16,327 at the tile), which the record's 2% fails.
define eco_main_synthesis
eco-synth-main-$(1):
	rm -rf $(ECO_DIR)/main_synth/$(1) && mkdir -p $(ECO_DIR)/main_synth/$(1)
	SYNTH_TOP=$(1) SYNTH_OUTPUT=$(ECO_DIR)/main_synth/$(1) SYNTH_FILES="$(call eco_files,$(1),$(2))" \
	    SYNTH_MACROS="$(3)" SYNTH_BLACKBOXES="$(4)" SYNTH_KEPT_MODULES="$(5)" SYNTH_PARAMETERS="" \
	    SYNTH_SDC=constraints/$(1)/func.sdc THREADS=$(THREADS) \
	    $(SYNTH) $(SYNTH_SCRIPT) > $(ECO_DIR)/main_synth/$(1)/synth.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/main_synth/$(1)/synth.log; exit 1; }
	@$(call synthesis_log_check,$(ECO_DIR)/main_synth/$(1)/synth.log)

.PHONY: eco-synth-main-$(1)
endef

# ============================================================================
# Sign-off and the checks after the stage
# ============================================================================

eco-signoff-%:
	@mkdir -p $(ECO_DIR)/signoff
	$(SIGNOFF) run $(ECO_CASES)/$*.toml -j $(SIGNOFF_JOBS) --only frozen,equiv --out $(ECO_DIR)/signoff/$* 2>&1 | tee $(ECO_DIR)/signoff/$*.log

# Every check of the case's configuration, DRC, LVS and the antenna check
# included, on the changed layout
eco-signoff-whole-%:
	@mkdir -p $(ECO_DIR)/signoff
	$(SIGNOFF) run $(ECO_CASES)/$*.toml -j $(SIGNOFF_JOBS) --out $(ECO_DIR)/signoff/$*.whole 2>&1 | tee $(ECO_DIR)/signoff/$*.whole.log

# Each level's fill bound on the changed database
eco-fill-timing-%:
	@mkdir -p $(ECO_DIR)/$*/fill_timing
	@rm -f $(ECO_DIR)/$*/fill_timing/summary.txt
	@failed=0; \
	for mode in func shift; do for corner in slow fast; do \
	    for fill in 0 1; do \
	        name=$${mode}_$${corner}_$$fill; \
	        $(call level_environment,$*) BUILD_DIR=$(ECO_DIR)/$* FILL_CORNER=$$corner FILL_MODE=$$mode FILL_AS_GROUND=$$fill \
	            FILL_REPORT=$(ECO_DIR)/$*/fill_timing/$$name.rpt $(PNR) -log $(ECO_DIR)/$*/fill_timing/$$name.log \
	            flow/fill_timing.tcl > /dev/null || { echo "fill timing FAILED  $$name"; failed=1; }; \
	    done; \
	    base=$(ECO_DIR)/$*/fill_timing/$${mode}_$${corner}; \
	    paste $${base}_0.rpt $${base}_1.rpt | awk -v name="$* $$mode $$corner" \
	        '$$1 == "setup" || $$1 == "hold" { printf "%-28s %-5s without %8.4f  with %8.4f  shift %+7.4f ns\n", name, $$1, $$2, $$5, $$5 - $$2 }' \
	        | tee -a $(ECO_DIR)/$*/fill_timing/summary.txt; \
	done; done; \
	exit $$failed

# The routed clock check of the changed top
eco-clock-check:
	$(call level_environment,yacuiba_ofe) BUILD_DIR=$(ECO_DIR)/yacuiba_ofe CLOCK_LIMITS=$(CLOCK_LIMITS) CLOCK_STAGE=$(FINAL_STAGE) \
	    $(PNR) flow/check_clock.tcl | grep -v -E '^(read |\[INFO|generated-by)' | tee $(ECO_DIR)/yacuiba_ofe/clock_check.log
	@grep -q 'Clock check FAILED' $(ECO_DIR)/yacuiba_ofe/clock_check.log && exit 1 || true

# Flat timing with the changed level in place of its release
# eco_flat LEVEL: the changed level's netlist and parasitics beside the other level's release
eco_flat_environment = LEVEL=yacuiba_ofe TILE_VIEWS=$(TILE_VIEW_DIR) \
    FLAT_TOP_NETLIST=$(if $(filter yacuiba_ofe,$(1)),$(ECO_DIR)/yacuiba_ofe/8_fill.v,$(TOP_SIGNOFF_OUT)/layout/final.v) \
    FLAT_TOP_PARASITICS=$(if $(filter yacuiba_ofe,$(1)),$(ECO_DIR)/yacuiba_ofe/parasitics,$(TOP_SIGNOFF_OUT)/parasitics) \
    FLAT_TILE_NETLIST=$(if $(filter ofe_tile,$(1)),$(ECO_DIR)/ofe_tile/8_fill.v,$(TILE_SIGNOFF_OUT)/layout/final.v) \
    FLAT_TILE_PARASITICS=$(if $(filter ofe_tile,$(1)),$(ECO_DIR)/ofe_tile/parasitics,$(TILE_SIGNOFF_OUT)/parasitics)

eco-flat-timing-%:
	@mkdir -p $(ECO_DIR)/$*/flat_timing
	@rm -f $(ECO_DIR)/$*/flat_timing/summary.txt
	@failed=0; \
	for session in func:slow func:fast; do \
	    mode=$${session%:*}; corner=$${session#*:}; name=$${mode}_$$corner; \
	    $(call eco_flat_environment,$*) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORT=$(ECO_DIR)/$*/flat_timing/$$name.rpt \
	        $(PNR) -log $(ECO_DIR)/$*/flat_timing/$$name.log flow/flat_timing.tcl > /dev/null || failed=1; \
	    { grep -hE '^(setup|hold)  ' $(ECO_DIR)/$*/flat_timing/$$name.rpt 2>/dev/null | sed "s/^/$$mode $$corner  /"; \
	      grep -h '^Flat timing' $(ECO_DIR)/$*/flat_timing/$$name.log || echo "Flat timing FAILED  $$mode $$corner"; \
	    } | tee -a $(ECO_DIR)/$*/flat_timing/summary.txt; \
	done; \
	exit $$failed

.PHONY: eco-clock-check

# ============================================================================
# Levels
# ============================================================================

$(eval $(call eco_stage,ofe_tile,$(TILE_FILES),$(TILE_MACROS),,$(TILE_KEPT_MODULES),))
$(eval $(call eco_stage,yacuiba_ofe,$(TOP_SYNTH_FILES),$(TOP_MACROS),ofe_tile,$(TOP_KEPT_MODULES),\
    $(TILE_VIEW_DIR)/ofe_tile_slow.lib))
$(eval $(call eco_main_synthesis,ofe_tile,$(TILE_FILES),$(TILE_MACROS),,$(TILE_KEPT_MODULES)))
$(eval $(call eco_timing,ofe_tile))
$(eval $(call eco_timing,yacuiba_ofe))

# Every step runs whatever the others do, and the closing line counts them
ECO_STEPS_ofe_tile    := eco-stage-ofe_tile eco-synth-main-ofe_tile eco-gds-ofe_tile eco-timing-ofe_tile eco-signoff-ofe_tile \
                         eco-flat-timing-ofe_tile eco-fill-timing-ofe_tile eco-signoff-whole-ofe_tile
ECO_STEPS_yacuiba_ofe := eco-stage-yacuiba_ofe eco-gds-yacuiba_ofe eco-timing-yacuiba_ofe eco-signoff-yacuiba_ofe \
                         eco-clock-check eco-flat-timing-yacuiba_ofe eco-fill-timing-yacuiba_ofe

eco-ofe_tile eco-yacuiba_ofe: eco-%:
	@passed=0; failed=0; \
	for step in $(ECO_STEPS_$*); do \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); echo "eco: $$step passed"; \
	    else \
	        failed=$$((failed + 1)); echo "eco: $$step FAILED"; \
	        case $$step in eco-stage-*) break;; esac; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.PHONY: eco-ofe_tile eco-yacuiba_ofe
