# ----------------------------------------------------------------------------
# views.mk
# Top views, view checks, spine and congestion pictures
# ----------------------------------------------------------------------------

# ============================================================================
# Top abstract
# ============================================================================

# The top's views come from its final database, timed with the tiles' views
# of the same corner
TOP_FINAL_STAGE ?= $(FINAL_STAGE)
TOP_VIEW_DIR    := $(BUILD)/yacuiba_ofe/abstract
TOP_VIEWS       := $(foreach corner,$(PHYSICAL_CORNERS),$(TOP_VIEW_DIR)/yacuiba_ofe_$(corner).lib) \
                   $(TOP_VIEW_DIR)/yacuiba_ofe.lef

# Each corner's view is written in a session of its own
define top_abstract_corner
$$(eval $$(call content_stamp,yacuiba_ofe-abstract-$(1),$(BUILD)/yacuiba_ofe/$(TOP_FINAL_STAGE).odb \
    $(TILE_VIEW_DIR)/ofe_tile_$(1).lib $(TILE_VIEW_DIR)/ofe_tile.lef constraints/yacuiba_ofe/func.sdc \
    $(call view_signoff_spef,yacuiba_ofe,$(1)) \
    flow/scripts/abstract.tcl flow/scripts/load.tcl flow/yacuiba_ofe/settings.tcl,$(PNR_VERSION) $(TOP_FINAL_STAGE)))

$(TOP_VIEW_DIR)/yacuiba_ofe_$(1).lib: $(STAMPS)/yacuiba_ofe-abstract-$(1).sha256
	$$(call run_layout,yacuiba_ofe,flow/scripts/abstract.tcl,CORNER=$(1) ABSTRACT_STAGE=$(TOP_FINAL_STAGE) \
	    ABSTRACT_SPEF=$(call view_signoff_spef,yacuiba_ofe,$(1)))
endef

$(foreach corner,$(PHYSICAL_CORNERS),$(eval $(call top_abstract_corner,$(corner))))

$(TOP_VIEW_DIR)/yacuiba_ofe.lef: $(TOP_VIEW_DIR)/yacuiba_ofe_slow.lib

yacuiba_ofe-abstract: $(TOP_VIEWS)

.PHONY: yacuiba_ofe-abstract

# ============================================================================
# View checks
# ============================================================================

# Each level's views are read back in the router and timed against its
# routed database at the same corner, first the layout and then the view.
# Before that, the timing view must name the SPEF view as its extraction,
# and the SPEF view must agree with sign-off's parasitics of the corner.
VIEW_CHECK_DIR := $(BUILD)/view_checks
VIEW_VERDICTS  := '^(Views|Extraction|Sign-off|pass|FAIL|Arc|Timing|  [a-zA-Z]|View check)'


# view_check LEVEL STAGE CORNER VIEWS
define view_check
views-check-$(1)-$(3): $(4) $(HANDOFF_DIR)/$(1)/$(1)_$(3).spef $(BUILD)/$(1)/$(2).odb flow/check_views.tcl
	@mkdir -p $(VIEW_CHECK_DIR)
	$(call level_environment,$(1)) CORNER=$(3) VIEW_CHECK_STEP=extraction \
	    VIEW_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(3).spef VIEW_SIGNOFF_SPEF=$$(call view_signoff_spef,$(1),$(3)) \
	    $(PNR) flow/check_views.tcl > $(VIEW_CHECK_DIR)/$(1)_$(3)_extraction.log 2>&1 \
	    || { grep -E $(VIEW_VERDICTS) $(VIEW_CHECK_DIR)/$(1)_$(3)_extraction.log; tail -5 $(VIEW_CHECK_DIR)/$(1)_$(3)_extraction.log; exit 1; }
	@grep -E $(VIEW_VERDICTS) $(VIEW_CHECK_DIR)/$(1)_$(3)_extraction.log
	$(call level_environment,$(1)) CORNER=$(3) VIEW_STAGE=$(2) VIEW_CHECK_STEP=routed \
	    VIEW_SPEF=$$(call view_signoff_spef,$(1),$(3)) \
	    VIEW_ROUTED_TIMES=$(VIEW_CHECK_DIR)/$(1)_$(3)_routed.tcl \
	    $(PNR) flow/check_views.tcl > $(VIEW_CHECK_DIR)/$(1)_$(3)_routed.log 2>&1 \
	    || { tail -20 $(VIEW_CHECK_DIR)/$(1)_$(3)_routed.log; exit 1; }
	$(call level_environment,$(1)) CORNER=$(3) VIEW_STAGE=$(2) VIEW_CHECK_STEP=view \
	    VIEW_ROUTED_TIMES=$(VIEW_CHECK_DIR)/$(1)_$(3)_routed.tcl \
	    $(PNR) flow/check_views.tcl > $(VIEW_CHECK_DIR)/$(1)_$(3).log 2>&1 \
	    || { grep -E $(VIEW_VERDICTS) $(VIEW_CHECK_DIR)/$(1)_$(3).log; tail -5 $(VIEW_CHECK_DIR)/$(1)_$(3).log; exit 1; }
	@grep -E $(VIEW_VERDICTS) $(VIEW_CHECK_DIR)/$(1)_$(3).log

.PHONY: views-check-$(1)-$(3)
endef

$(foreach corner,$(PHYSICAL_CORNERS),$(eval $(call view_check,yacuiba_ofe,$(TOP_FINAL_STAGE),$(corner),$(TOP_VIEWS))))
$(foreach corner,$(PHYSICAL_CORNERS),$(eval $(call view_check,ofe_tile,$(TILE_ABSTRACT_STAGE),$(corner),$(TILE_VIEWS))))

# The check must fail on the fast view timed against the slow layout
views-check-fails: views-check-yacuiba_ofe-slow
	@if $(call level_environment,yacuiba_ofe) CORNER=slow VIEW_STAGE=$(TOP_FINAL_STAGE) VIEW_CHECK_STEP=view \
	        VIEW_ROUTED_TIMES=$(VIEW_CHECK_DIR)/yacuiba_ofe_slow_routed.tcl VIEW_LIBERTY=$(TOP_VIEW_DIR)/yacuiba_ofe_fast.lib \
	        $(PNR) flow/check_views.tcl > $(VIEW_CHECK_DIR)/fails.log 2>&1; then \
	    echo "view check passed the fast view against the slow layout"; exit 1; \
	elif grep -q 'View check FAILED' $(VIEW_CHECK_DIR)/fails.log; then \
	    grep -E '^FAIL' $(VIEW_CHECK_DIR)/fails.log; \
	    echo "view check failed the fast view against the slow layout, as it should"; \
	else \
	    tail -20 $(VIEW_CHECK_DIR)/fails.log; echo "view check stopped without a verdict"; exit 1; \
	fi

# The check must fail on timing views that were characterised on other
# parasitics than the SPEF view beside them: one without a record, as the
# views of release 1.0 are, one that records the unscaled extraction, and
# one whose SPEF view is missing. VIEW_FAULTY_HANDOFF may name a hand-off
# folder of such views, which must then fail at every level and corner.
# Each case is LEVEL:CORNER:LIBERTY:SPEF.
VIEW_FAULTS         := 'no record of the parasitics' 'recorded 8ac8b96035e7, SPEF view fb48f722fd7c' \
                       'SPEF view unreadable'
VIEW_FIXTURE_CASES  := ofe_tile:slow:tests/fixtures/bad_view_unrecorded.lib:tests/fixtures/bad_view.spef \
                       ofe_tile:slow:tests/fixtures/bad_view_unscaled.lib:tests/fixtures/bad_view.spef \
                       ofe_tile:slow:tests/fixtures/bad_view_unscaled.lib:tests/fixtures/bad_view_missing.spef
VIEW_FAULTY_HANDOFF ?=

# view_handoff_case LEVEL CORNER: one case of the hand-off folder
view_handoff_case  = $(1):$(2):$(VIEW_FAULTY_HANDOFF)/$(1)/$(1)_$(2).lib:$(VIEW_FAULTY_HANDOFF)/$(1)/$(1)_$(2).spef
VIEW_HANDOFF_CASES = $(foreach level,ofe_tile yacuiba_ofe,$(foreach corner,$(PHYSICAL_CORNERS),\
                     $(call view_handoff_case,$(level),$(corner))))

views-check-extraction-fails: flow/check_views.tcl tests/fixtures/bad_view_unrecorded.lib tests/fixtures/bad_view_unscaled.lib \
    tests/fixtures/bad_view.spef
	@mkdir -p $(VIEW_CHECK_DIR)
	@rm -f $(VIEW_CHECK_DIR)/extraction_fails_*.log
	@index=0; \
	for case in $(VIEW_FIXTURE_CASES) $(if $(VIEW_FAULTY_HANDOFF),$(VIEW_HANDOFF_CASES)); do \
	    index=$$((index + 1)); log=$(VIEW_CHECK_DIR)/extraction_fails_$$index.log; \
	    IFS=: read -r level corner liberty spef <<< "$$case"; \
	    if LEVEL=$$level CORNER=$$corner VIEW_CHECK_STEP=extraction VIEW_LIBERTY=$$liberty VIEW_SPEF=$$spef \
	            $(PNR) flow/check_views.tcl > $$log 2>&1; then \
	        echo "view check passed $$liberty on $$spef"; exit 1; \
	    elif ! grep -q '^View check FAILED' $$log || ! grep -q '^FAIL  Liberty record' $$log; then \
	        tail -20 $$log; echo "view check stopped without a verdict on the record of $$liberty"; exit 1; \
	    fi; \
	    grep -E '^FAIL' $$log | sed "s|^|$$level $$corner  |"; \
	done
	@for fault in $(VIEW_FAULTS); do \
	    grep -q "^FAIL  Liberty record .*$$fault" $(VIEW_CHECK_DIR)/extraction_fails_*.log \
	        || { echo "view check missed the planted fault: $$fault"; exit 1; }; \
	done
	@echo "view check failed the views of other extractions, as it should"

views-check: $(foreach level,yacuiba_ofe ofe_tile,$(foreach corner,$(PHYSICAL_CORNERS),views-check-$(level)-$(corner)))

.PHONY: views-check views-check-fails views-check-extraction-fails

# ============================================================================
# Pictures
# ============================================================================

# Both pictures draw with the viewer's window: the spine has rulers along
# the tile ports, and the congestion map is one of the window's layers. A
# script that stops leaves the window open, hence the time limit.
$(IMAGE_DIR)/yacuiba_ofe_spine.png: $(BUILD)/yacuiba_ofe/$(TOP_FINAL_STAGE).def $(TILE_VIEW_DIR)/ofe_tile.lef \
    flow/scripts/picture_spine.tcl
	@mkdir -p $(@D)
	LEVEL=yacuiba_ofe PICTURE_DEF=$(BUILD)/yacuiba_ofe/$(TOP_FINAL_STAGE).def PICTURE_FILE=$@ \
	    PICTURE_LEFS="$(TILE_VIEW_DIR)/ofe_tile.lef" \
	    $(PICTURE_WINDOW) flow/scripts/picture_spine.tcl > $(BUILD)/yacuiba_ofe/picture_spine.log 2>&1 \
	    || { tail -20 $(BUILD)/yacuiba_ofe/picture_spine.log; exit 1; }
	$(PICTURE_PALETTE) $@ -colors 64 PNG8:$@

# Congestion as the router's global route met it on the clocked tile
$(IMAGE_DIR)/ofe_tile_congestion.png: $(BUILD)/ofe_tile/5_cts.def flow/scripts/picture_congestion.tcl \
    flow/ofe_tile/settings.tcl
	@mkdir -p $(@D)
	LEVEL=ofe_tile PICTURE_DEF=$(BUILD)/ofe_tile/5_cts.def PICTURE_FILE=$@ \
	    $(PICTURE_WINDOW) flow/scripts/picture_congestion.tcl > $(BUILD)/ofe_tile/picture_congestion.log 2>&1 \
	    || { tail -20 $(BUILD)/ofe_tile/picture_congestion.log; exit 1; }
	$(PICTURE_PALETTE) $@ -colors 64 PNG8:$@

$(IMAGE_DIR)/ofe_tile_congestion_small.png: $(IMAGE_DIR)/ofe_tile_congestion.png
	$(PICTURE_PALETTE) $< -resize 320x -colors 64 PNG8:$@

view-pictures: $(IMAGE_DIR)/yacuiba_ofe_spine.png $(IMAGE_DIR)/ofe_tile_congestion.png \
               $(IMAGE_DIR)/ofe_tile_congestion_small.png

.PHONY: view-pictures
