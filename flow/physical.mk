# ----------------------------------------------------------------------------
# physical.mk
# Layout stages of the tile and the top, through placement
# ----------------------------------------------------------------------------

IMAGE_DIR        ?= doc/images
PHYSICAL_CORNERS := slow typ fast
PICTURE_VIEWER   ?= QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(THREADS)
PICTURE_PALETTE  ?= magick
PYTHON           ?= python3

TILE_VIEW_DIR := $(BUILD)/ofe_tile/abstract
TILE_VIEWS    := $(foreach corner,$(PHYSICAL_CORNERS),$(TILE_VIEW_DIR)/ofe_tile_$(corner).lib) \
                 $(TILE_VIEW_DIR)/ofe_tile.lef

# ============================================================================
# Stages
# ============================================================================

# level_environment LEVEL: the variables that the stage scripts read
level_environment = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/synth/$(1).v \
                    SDC=constraints/$(1)/func.sdc TILE_VIEWS=$(TILE_VIEW_DIR)

# run_layout LEVEL SCRIPT EXTRA_ENVIRONMENT: one session, its log beside the database
define run_layout
	@mkdir -p $(@D)
	$(call level_environment,$(1)) $(3) $(PNR) -log $(basename $@).log $(2) > /dev/null \
	    || { tail -20 $(basename $@).log; exit 1; }
endef

# layout_stage LEVEL STAGE SCRIPT INPUTS: a stage database behind the stamp of its inputs
define layout_stage
$$(eval $$(call content_stamp,$(1)-$(2),$(4) $(3) flow/scripts/load.tcl flow/$(1)/settings.tcl,$(PNR_VERSION)))

$(BUILD)/$(1)/$(2).odb: $(STAMPS)/$(1)-$(2).sha256
	$$(call run_layout,$(1),$(3))

$(BUILD)/$(1)/$(2).def: $(BUILD)/$(1)/$(2).odb
endef

# level_stages LEVEL FLOORPLAN_INPUTS
define level_stages
$(call layout_stage,$(1),1_floorplan,flow/scripts/floorplan.tcl,$(2))
$(call layout_stage,$(1),2_scan_swap,flow/scripts/scan_swap.tcl,$(BUILD)/$(1)/1_floorplan.odb)
$(call layout_stage,$(1),3_pdn,flow/scripts/pdn.tcl,$(BUILD)/$(1)/2_scan_swap.odb)
$(call layout_stage,$(1),4_place,flow/scripts/place.tcl,$(BUILD)/$(1)/3_pdn.odb flow/scripts/scan_stitch.tcl)

$(1)-floorplan: $(BUILD)/$(1)/1_floorplan.odb
$(1)-place: $(BUILD)/$(1)/4_place.odb

.PHONY: $(1)-floorplan $(1)-place
endef

$(eval $(call level_stages,ofe_tile,$(BUILD)/ofe_tile/synth/ofe_tile.v constraints/ofe_tile/func.sdc))
$(eval $(call level_stages,yacuiba_ofe,$(BUILD)/yacuiba_ofe/synth/yacuiba_ofe.v constraints/yacuiba_ofe/func.sdc $(TILE_VIEWS)))

# ============================================================================
# Tile abstract
# ============================================================================

# Each corner's view is written in a session of its own
define abstract_corner
$$(eval $$(call content_stamp,ofe_tile-abstract-$(1),$(BUILD)/ofe_tile/4_place.odb constraints/ofe_tile/func.sdc \
    flow/scripts/abstract.tcl flow/scripts/load.tcl flow/ofe_tile/settings.tcl,$(PNR_VERSION)))

$(TILE_VIEW_DIR)/ofe_tile_$(1).lib: $(STAMPS)/ofe_tile-abstract-$(1).sha256
	$$(call run_layout,ofe_tile,flow/scripts/abstract.tcl,CORNER=$(1))
endef

$(foreach corner,$(PHYSICAL_CORNERS),$(eval $(call abstract_corner,$(corner))))

$(TILE_VIEW_DIR)/ofe_tile.lef: $(TILE_VIEW_DIR)/ofe_tile_slow.lib

ofe_tile-abstract: $(TILE_VIEWS)

.PHONY: ofe_tile-abstract

# ============================================================================
# Pictures
# ============================================================================

# A palette of 64 colours keeps each picture near 100 KB
# picture LEVEL EXTRA_LEFS
define picture
$(IMAGE_DIR)/$(1)_placed.png: $(BUILD)/$(1)/4_place.def flow/scripts/picture.tcl
	@mkdir -p $$(@D)
	LEVEL=$(1) PICTURE_DEF=$(BUILD)/$(1)/4_place.def PICTURE_FILE=$$@ PICTURE_LEFS="$(2)" \
	    $(PICTURE_VIEWER) flow/scripts/picture.tcl > $(BUILD)/$(1)/picture.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/picture.log; exit 1; }
	$(PICTURE_PALETTE) $$@ -colors 64 PNG8:$$@
endef

$(eval $(call picture,ofe_tile,))
$(eval $(call picture,yacuiba_ofe,$(TILE_VIEW_DIR)/ofe_tile.lef))

pictures: $(IMAGE_DIR)/ofe_tile_placed.png $(IMAGE_DIR)/yacuiba_ofe_placed.png

.PHONY: pictures

# ============================================================================
# Floorplan checks
# ============================================================================

floorplan-check-ofe_tile floorplan-check-yacuiba_ofe: floorplan-check-%: $(BUILD)/%/4_place.def flow/check_floorplan.py
	TILE_VIEWS=$(TILE_VIEW_DIR) $(PYTHON) flow/check_floorplan.py --level $* \
	    --def $(BUILD)/$*/4_place.def --settings flow/$*/settings.tcl | tee $(BUILD)/$*/floorplan_check.log

# The checker must fail on a layout that is wrong on purpose
floorplan-check-fails: flow/check_floorplan.py tests/fixtures/bad_tile_placed.def
	@if $(PYTHON) flow/check_floorplan.py --level ofe_tile --def tests/fixtures/bad_tile_placed.def \
	        --settings flow/ofe_tile/settings.tcl; then \
	    echo "floorplan check passed a bad layout"; exit 1; \
	else \
	    echo "floorplan check failed the bad layout, as it should"; \
	fi

FLOORPLAN_CHECK := floorplan-check-ofe_tile floorplan-check-fails

floorplan-checks: floorplan-check-ofe_tile floorplan-check-yacuiba_ofe floorplan-check-fails

physical: ofe_tile-place ofe_tile-abstract yacuiba_ofe-place pictures floorplan-checks

.PHONY: floorplan-check-ofe_tile floorplan-check-yacuiba_ofe floorplan-check-fails floorplan-checks physical
