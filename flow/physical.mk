# ----------------------------------------------------------------------------
# physical.mk
# Layout stages of the tile and the top, through their GDS
# ----------------------------------------------------------------------------

IMAGE_DIR        ?= doc/images
PHYSICAL_CORNERS := slow typ fast
PICTURE_VIEWER   ?= QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(THREADS)
PICTURE_WINDOW   ?= QT_QPA_PLATFORM=offscreen timeout 600 openroad -gui -no_init -no_splash -threads $(THREADS)
PICTURE_PALETTE  ?= magick
PYTHON           ?= python3

# Whole sign-off runs, whose parasitics the routed timing views are
# characterised on, and the corner names of the views and of the runs
SIGNOFF_RUNS     := $(BUILD)/signoff-runs
TILE_SIGNOFF_OUT ?= $(SIGNOFF_RUNS)/ofe_tile.full
TOP_SIGNOFF_OUT  ?= $(SIGNOFF_RUNS)/yacuiba_ofe.full
HANDOFF_CORNERS  := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

# The hand-off folder, whose views the view checks read back
HANDOFF_DIR      := $(BUILD)/handoff

# The last stage of both levels, which sign-off reads
FINAL_STAGE   := 8_fill

TILE_VIEW_DIR := $(BUILD)/ofe_tile/abstract
TILE_GDS      := $(BUILD)/ofe_tile/ofe_tile.gds
TOP_GDS       := $(BUILD)/yacuiba_ofe/yacuiba_ofe.gds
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
$$(eval $$(call content_stamp,$(1)-$(2),$(4) $(3) flow/scripts/load.tcl flow/scripts/stage_rc.tcl flow/$(1)/settings.tcl,$(PNR_VERSION)))

$(BUILD)/$(1)/$(2).odb: $(STAMPS)/$(1)-$(2).sha256
	$$(call run_layout,$(1),$(3))

$(BUILD)/$(1)/$(2).def: $(BUILD)/$(1)/$(2).odb
endef

# level_stages LEVEL FLOORPLAN_INPUTS CLOCK_STAGE CLOCK_SCRIPT ROUTE_SCRIPT CLOCK_INPUTS TIMING_VIEWS
# The stages that time the level read the timing views of its blocks, so a
# new view redoes them even where the floorplan comes out the same
define level_stages
$(call layout_stage,$(1),1_floorplan,flow/scripts/floorplan.tcl,$(2))
$(call layout_stage,$(1),2_scan_swap,flow/scripts/scan_swap.tcl,$(BUILD)/$(1)/1_floorplan.odb)
$(call layout_stage,$(1),3_pdn,flow/scripts/pdn.tcl,$(BUILD)/$(1)/2_scan_swap.odb)
$(call layout_stage,$(1),4_place,flow/scripts/place.tcl,$(BUILD)/$(1)/3_pdn.odb flow/scripts/scan_stitch.tcl \
    flow/scripts/netlist.tcl flow/scripts/spares.tcl)

$(call layout_stage,$(1),$(3),flow/scripts/$(4),$(BUILD)/$(1)/4_place.odb $(6) $(7))
$(call layout_stage,$(1),6_route,flow/scripts/$(5),$(BUILD)/$(1)/$(3).odb flow/scripts/block_diodes.tcl $(7))
$(call layout_stage,$(1),7_eco,flow/scripts/eco.tcl,$(BUILD)/$(1)/6_route.odb flow/scripts/modes.tcl constraints/$(1)/shift.sdc $(7))
$(call layout_stage,$(1),8_fill,flow/scripts/fill.tcl,$(BUILD)/$(1)/7_eco.odb flow/$(1)/fill.tcl $(BUILD)/$(1)/fill/rules.json)

$(BUILD)/$(1)/fill/rules.json: flow/fill_rules.py $(STAMPS)/$(1)-fill-rules.sha256
	$(PYTHON) flow/fill_rules.py --router-rules $$@ --activ-rules $(BUILD)/$(1)/fill/activ.json \
	    --minimum-space $(FILL_MINIMUM_SPACE_$(1)) --dense $(FILL_DENSE_$(1))
$$(eval $$(call content_stamp,$(1)-fill-rules,flow/fill_rules.py,$(FILL_MINIMUM_SPACE_$(1)) / $(FILL_DENSE_$(1))))

$(1)-floorplan: $(BUILD)/$(1)/1_floorplan.odb
$(1)-place: $(BUILD)/$(1)/4_place.odb
$(1)-cts: $(BUILD)/$(1)/$(3).odb
$(1)-route: $(BUILD)/$(1)/6_route.odb
$(1)-eco: $(BUILD)/$(1)/7_eco.odb
$(1)-fill: $(BUILD)/$(1)/8_fill.odb

.PHONY: $(1)-floorplan $(1)-place $(1)-cts $(1)-route $(1)-eco $(1)-fill
endef

# Layers whose fill keeps only the kit's minimum space to wires, by level.
# In the tile's logic, the Metal2 pads of the cells' pin vias and the short
# Metal3 jogs leave few gaps of 4 um, so that fill 1 um off wires reached
# only 12% there, and the top's 800 um windows over a tile's logic and the
# spine fell under the kit's 25% on both layers. At the minimum space the
# same area takes 19.5% of Metal2 fill and 20.6% of Metal3.
FILL_MINIMUM_SPACE_ofe_tile    := Metal2 Metal3
FILL_MINIMUM_SPACE_yacuiba_ofe := Metal2 Metal3

# Layers whose fill also takes pieces of the full deck's least filler width
# and space. With 2 um pieces the tile's logic left 800 um windows of Metal2
# at 26.8% at some offsets, and the top's windows across the spine and the
# east tiles' edges read 25.5% on Metal5, under the 27% that a chip's own
# window offsets call for. With 1 um pieces the tile's lowest windows read
# 32% (Metal2) to 41% (Metal5).
FILL_DENSE_ofe_tile    := Metal2 Metal3 Metal4 Metal5
FILL_DENSE_yacuiba_ofe := Metal2 Metal3 Metal4 Metal5

TILE_INPUTS      := $(BUILD)/ofe_tile/synth/ofe_tile.v constraints/ofe_tile/func.sdc constraints/ofe_tile/budget.sdc \
                    flow/ofe_tile/pin_order.txt
TOP_INPUTS       := $(BUILD)/yacuiba_ofe/synth/yacuiba_ofe.v constraints/yacuiba_ofe/func.sdc $(TILE_VIEWS) \
                    flow/yacuiba_ofe/pin_order.txt flow/ofe_tile/pin_order.txt
TOP_CLOCK_INPUTS := flow/scripts/block_clock.tcl flow/scripts/modes.tcl constraints/yacuiba_ofe/shift.sdc

# The top builds its own H-tree and protects the tile pins before routing
$(eval $(call level_stages,ofe_tile,$(TILE_INPUTS),5_cts,cts.tcl,route.tcl))
$(eval $(call level_stages,yacuiba_ofe,$(TOP_INPUTS),5_htree,htree.tcl,route_top.tcl,$(TOP_CLOCK_INPUTS),$(TILE_VIEWS)))

# ============================================================================
# Tile GDS
# ============================================================================

GDS_TECH_DIR  := $(BUILD)/ofe_tile/gds_tech

TILE_STREAMED := $(BUILD)/ofe_tile/ofe_tile_streamed.gds

$(eval $(call content_stamp,ofe_tile-gds,$(BUILD)/ofe_tile/$(FINAL_STAGE).def flow/scripts/gds.py flow/scripts/fill_activ.py \
    $(BUILD)/ofe_tile/fill/rules.json,$(TILE_MACROS)))

# Streamed, then filled with Activ, which the router cannot draw
$(TILE_GDS): $(STAMPS)/ofe_tile-gds.sha256
	$(PYTHON) flow/scripts/gds.py --def $(BUILD)/ofe_tile/$(FINAL_STAGE).def --top ofe_tile --tech-dir $(GDS_TECH_DIR) \
	    --macros $(TILE_MACROS) --output $(TILE_STREAMED) > $(BUILD)/ofe_tile/8_gds.log 2>&1 \
	    || { tail -20 $(BUILD)/ofe_tile/8_gds.log; exit 1; }
	@tail -1 $(BUILD)/ofe_tile/8_gds.log
	$(PYTHON) flow/scripts/fill_activ.py --gds $(TILE_STREAMED) --top ofe_tile --rules $(BUILD)/ofe_tile/fill/activ.json \
	    --output $@ > $(BUILD)/ofe_tile/8_activ_fill.log 2>&1 || { tail -20 $(BUILD)/ofe_tile/8_activ_fill.log; exit 1; }
	@tail -1 $(BUILD)/ofe_tile/8_activ_fill.log

ofe_tile-gds: $(TILE_GDS)
ofe_tile-final: ofe_tile-route ofe_tile-gds $(IMAGE_DIR)/ofe_tile_routed.png

.PHONY: ofe_tile-gds ofe_tile-final

# ============================================================================
# Top GDS
# ============================================================================

TOP_STREAMED := $(BUILD)/yacuiba_ofe/yacuiba_ofe_streamed.gds

$(eval $(call content_stamp,yacuiba_ofe-gds,$(BUILD)/yacuiba_ofe/$(FINAL_STAGE).def $(TILE_GDS) $(TILE_VIEW_DIR)/ofe_tile.lef \
    flow/scripts/gds_top.py flow/scripts/fill_activ.py $(BUILD)/yacuiba_ofe/fill/rules.json,$(TOP_MACROS)))

# The tiles hold their own fill, so the top's Activ fill keeps off them
$(TOP_GDS): $(STAMPS)/yacuiba_ofe-gds.sha256
	$(PYTHON) flow/scripts/gds_top.py --def $(BUILD)/yacuiba_ofe/$(FINAL_STAGE).def --top yacuiba_ofe \
	    --tech-dir $(BUILD)/yacuiba_ofe/gds_tech --macros $(TOP_MACROS) \
	    --block ofe_tile $(TILE_VIEW_DIR)/ofe_tile.lef $(TILE_GDS) --output $(TOP_STREAMED) > $(BUILD)/yacuiba_ofe/8_gds.log 2>&1 \
	    || { tail -20 $(BUILD)/yacuiba_ofe/8_gds.log; exit 1; }
	@tail -1 $(BUILD)/yacuiba_ofe/8_gds.log
	$(PYTHON) flow/scripts/fill_activ.py --gds $(TOP_STREAMED) --top yacuiba_ofe --rules $(BUILD)/yacuiba_ofe/fill/activ.json \
	    --blocks ofe_tile --output $@ > $(BUILD)/yacuiba_ofe/8_activ_fill.log 2>&1 \
	    || { tail -20 $(BUILD)/yacuiba_ofe/8_activ_fill.log; exit 1; }
	@tail -1 $(BUILD)/yacuiba_ofe/8_activ_fill.log

yacuiba_ofe-gds: $(TOP_GDS)

.PHONY: yacuiba_ofe-gds

# ============================================================================
# Top clock tree check
# ============================================================================

CLOCK_LIMITS     := flow/yacuiba_ofe/clock_limits.tcl
CLOCK_CHECK_DEPS := flow/check_clock.tcl flow/scripts/block_clock.tcl $(BUILD)/yacuiba_ofe/5_htree.odb

clock-check: $(CLOCK_CHECK_DEPS) $(CLOCK_LIMITS)
	$(call level_environment,yacuiba_ofe) CLOCK_LIMITS=$(CLOCK_LIMITS) $(PNR) flow/check_clock.tcl \
	    | grep -v -E '^(read |\[INFO|generated-by)' | tee $(BUILD)/yacuiba_ofe/clock_check.log

# The same figures on the routed top, with its extracted parasitics
clock-check-routed: $(CLOCK_CHECK_DEPS) $(CLOCK_LIMITS) $(BUILD)/yacuiba_ofe/$(FINAL_STAGE).odb
	$(call level_environment,yacuiba_ofe) CLOCK_LIMITS=$(CLOCK_LIMITS) CLOCK_STAGE=$(FINAL_STAGE) $(PNR) flow/check_clock.tcl \
	    | grep -v -E '^(read |\[INFO|generated-by)' | tee $(BUILD)/yacuiba_ofe/clock_check_routed.log

# The check must fail on limits that no tree meets
clock-check-fails: $(CLOCK_CHECK_DEPS) tests/fixtures/bad_clock_limits.tcl
	@if $(call level_environment,yacuiba_ofe) CLOCK_LIMITS=tests/fixtures/bad_clock_limits.tcl \
	        $(PNR) flow/check_clock.tcl > $(BUILD)/yacuiba_ofe/clock_check_fails.log 2>&1; then \
	    echo "clock check passed the bad limits"; exit 1; \
	elif grep -q 'Clock check FAILED' $(BUILD)/yacuiba_ofe/clock_check_fails.log; then \
	    grep FAIL $(BUILD)/yacuiba_ofe/clock_check_fails.log; \
	    echo "clock check failed the bad limits, as it should"; \
	else \
	    tail -20 $(BUILD)/yacuiba_ofe/clock_check_fails.log; echo "clock check stopped without a verdict"; exit 1; \
	fi

# The routed check must fail on a database whose clock nets have no wires:
# the tree stage's database under the routed stage's name
clock-check-routed-fails: $(CLOCK_CHECK_DEPS) $(CLOCK_LIMITS)
	@mkdir -p $(BUILD)/yacuiba_ofe/clock_check_unrouted
	@ln -sfn $(abspath $(BUILD)/yacuiba_ofe/5_htree.odb) $(BUILD)/yacuiba_ofe/clock_check_unrouted/$(FINAL_STAGE).odb
	@if $(call level_environment,yacuiba_ofe) BUILD_DIR=$(BUILD)/yacuiba_ofe/clock_check_unrouted CLOCK_LIMITS=$(CLOCK_LIMITS) \
	        CLOCK_STAGE=$(FINAL_STAGE) $(PNR) flow/check_clock.tcl > $(BUILD)/yacuiba_ofe/clock_check_routed_fails.log 2>&1; then \
	    echo "routed clock check passed a database without clock wires"; exit 1; \
	elif grep -q 'Clock check FAILED: .* clock nets without wires' $(BUILD)/yacuiba_ofe/clock_check_routed_fails.log; then \
	    grep FAILED $(BUILD)/yacuiba_ofe/clock_check_routed_fails.log; \
	    echo "routed clock check failed the database without clock wires, as it should"; \
	else \
	    tail -20 $(BUILD)/yacuiba_ofe/clock_check_routed_fails.log; echo "routed clock check stopped without a verdict"; exit 1; \
	fi

.PHONY: clock-check clock-check-routed clock-check-fails clock-check-routed-fails

yacuiba_ofe-final: yacuiba_ofe-route yacuiba_ofe-gds clock-check clock-check-routed clock-check-fails clock-check-routed-fails \
    $(IMAGE_DIR)/yacuiba_ofe_clock.png

.PHONY: yacuiba_ofe-final

# ============================================================================
# Tile abstract
# ============================================================================

# The views come from the routed tile once it exists, else from the placed
# one, which is as far as continuous integration builds
TILE_ABSTRACT_STAGE ?= $(if $(wildcard $(BUILD)/ofe_tile/$(FINAL_STAGE).odb),$(FINAL_STAGE),4_place)

# view_signoff_spef LEVEL CORNER: the corner's parasitics of the level's last
# whole sign-off run, on which its routed timing view is characterised
signoff_corner    = $(lastword $(subst :, ,$(filter $(1):%,$(HANDOFF_CORNERS))))
view_signoff_spef = $(if $(filter ofe_tile,$(1)),$(TILE_SIGNOFF_OUT),$(TOP_SIGNOFF_OUT))/parasitics/$(call signoff_corner,$(2)).spef
abstract_spef     = $(if $(filter 4_place,$(TILE_ABSTRACT_STAGE)),,$(call view_signoff_spef,ofe_tile,$(1)))

# Each corner's view is written in a session of its own
define abstract_corner
$$(eval $$(call content_stamp,ofe_tile-abstract-$(1),$(BUILD)/ofe_tile/$(TILE_ABSTRACT_STAGE).odb $(call abstract_spef,$(1)) \
    constraints/ofe_tile/func.sdc constraints/ofe_tile/budget.sdc flow/scripts/abstract.tcl flow/scripts/load.tcl \
    flow/ofe_tile/settings.tcl,\
    $(PNR_VERSION) $(TILE_ABSTRACT_STAGE)))

$(TILE_VIEW_DIR)/ofe_tile_$(1).lib: $(STAMPS)/ofe_tile-abstract-$(1).sha256
	$$(call run_layout,ofe_tile,flow/scripts/abstract.tcl,CORNER=$(1) ABSTRACT_STAGE=$(TILE_ABSTRACT_STAGE) \
	    ABSTRACT_SPEF=$(call abstract_spef,$(1)))
endef

$(foreach corner,$(PHYSICAL_CORNERS),$(eval $(call abstract_corner,$(corner))))

$(TILE_VIEW_DIR)/ofe_tile.lef: $(TILE_VIEW_DIR)/ofe_tile_slow.lib

ofe_tile-abstract: $(TILE_VIEWS)

.PHONY: ofe_tile-abstract

# ============================================================================
# Pictures
# ============================================================================

# A palette of 64 colours keeps each picture near 100 KB
# picture LEVEL STAGE VIEW EXTRA_LEFS
define picture
$(IMAGE_DIR)/$(1)_$(3).png: $(BUILD)/$(1)/$(2).def flow/scripts/picture.tcl
	@mkdir -p $$(@D)
	LEVEL=$(1) PICTURE_DEF=$(BUILD)/$(1)/$(2).def PICTURE_FILE=$$@ PICTURE_LEFS="$(4)" \
	    $(PICTURE_VIEWER) flow/scripts/picture.tcl > $(BUILD)/$(1)/picture_$(3).log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/picture_$(3).log; exit 1; }
	$(PICTURE_PALETTE) $$@ -colors 64 PNG8:$$@
endef

$(eval $(call picture,ofe_tile,4_place,placed,))
$(eval $(call picture,ofe_tile,$(FINAL_STAGE),routed,))
$(eval $(call picture,yacuiba_ofe,4_place,placed,$(TILE_VIEW_DIR)/ofe_tile.lef))
$(eval $(call picture,yacuiba_ofe,$(FINAL_STAGE),routed,$(TILE_VIEW_DIR)/ofe_tile.lef))

# The H-tree is drawn with rulers, which only the viewer's window offers. A
# script that stops leaves the window open, hence the time limit.
$(IMAGE_DIR)/yacuiba_ofe_clock.png: $(BUILD)/yacuiba_ofe/5_htree.def flow/scripts/picture_clock.tcl
	@mkdir -p $(@D)
	LEVEL=yacuiba_ofe PICTURE_DEF=$(BUILD)/yacuiba_ofe/5_htree.def PICTURE_FILE=$@ PICTURE_LEFS="$(TILE_VIEW_DIR)/ofe_tile.lef" \
	    $(PICTURE_WINDOW) flow/scripts/picture_clock.tcl > $(BUILD)/yacuiba_ofe/picture_clock.log 2>&1 \
	    || { tail -20 $(BUILD)/yacuiba_ofe/picture_clock.log; exit 1; }
	$(PICTURE_PALETTE) $@ -colors 64 PNG8:$@

pictures: $(IMAGE_DIR)/ofe_tile_placed.png $(IMAGE_DIR)/yacuiba_ofe_placed.png \
          $(IMAGE_DIR)/ofe_tile_routed.png $(IMAGE_DIR)/yacuiba_ofe_routed.png

.PHONY: pictures

# Spare-cell maps, the spare flops in one colour and the gates in another
define spare_picture
$(IMAGE_DIR)/$(1)_spares.png: $(BUILD)/$(1)/$(FINAL_STAGE).def flow/scripts/picture_spares.tcl
	@mkdir -p $$(@D)
	LEVEL=$(1) PICTURE_DEF=$(BUILD)/$(1)/$(FINAL_STAGE).def PICTURE_FILE=$$@ PICTURE_LEFS="$(2)" \
	    $(PICTURE_WINDOW) flow/scripts/picture_spares.tcl > $(BUILD)/$(1)/picture_spares.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/picture_spares.log; exit 1; }
	$(PICTURE_PALETTE) $$@ -colors 64 PNG8:$$@
endef

$(eval $(call spare_picture,ofe_tile,))
$(eval $(call spare_picture,yacuiba_ofe,$(TILE_VIEW_DIR)/ofe_tile.lef))

spare-pictures: $(IMAGE_DIR)/ofe_tile_spares.png $(IMAGE_DIR)/yacuiba_ofe_spares.png

.PHONY: spare-pictures

# ============================================================================
# Spare cells
# ============================================================================

# Mix, count by clock, area, reach from registers and macro pins, hold share
# with and without the spares, and the reset points of the spare flops
spare_report = $(call level_environment,$(1)) SPARE_STAGE=$(2) SPARE_REPORT=$(3)/report.txt \
               SPARE_RESET_POINTS=$(3)/reset_points.txt $(PNR) flow/spare_report.tcl > $(3)/log 2>&1

spare-report-ofe_tile spare-report-yacuiba_ofe: spare-report-%: $(BUILD)/%/$(FINAL_STAGE).odb flow/spare_report.tcl
	@mkdir -p $(BUILD)/$*/spares
	@$(call spare_report,$*,$(FINAL_STAGE),$(BUILD)/$*/spares) || { tail -20 $(BUILD)/$*/spares/log; exit 1; }
	@cat $(BUILD)/$*/spares/report.txt

spare-report: spare-report-ofe_tile spare-report-yacuiba_ofe

# The report must fail on a layout from before the spares were placed
spare-report-fails: $(BUILD)/ofe_tile/3_pdn.odb flow/spare_report.tcl
	@mkdir -p $(BUILD)/ofe_tile/spares_fails
	@if $(call spare_report,ofe_tile,3_pdn,$(BUILD)/ofe_tile/spares_fails); then \
	    echo "spare report passed a layout without spares"; exit 1; \
	elif grep -q 'Spare report FAILED' $(BUILD)/ofe_tile/spares_fails/log; then \
	    grep FAIL $(BUILD)/ofe_tile/spares_fails/log; echo "spare report failed the layout without spares, as it should"; \
	else \
	    tail -20 $(BUILD)/ofe_tile/spares_fails/log; echo "spare report stopped without a verdict"; exit 1; \
	fi

.PHONY: spare-report-ofe_tile spare-report-yacuiba_ofe spare-report spare-report-fails

# ============================================================================
# Revision ties
# ============================================================================

# Each metal revision bit on one tie of its pair, wired on Metal1 and
# Metal2, and the code of the ties equal to the RTL's metal revision
REVISION_EXPECTED := 0x$(shell sed -n "s/.*ID_METAL *= *8'h\([0-9A-Fa-f]*\);.*/\1/p" rtl/top/top_axil_regs.sv)

revision-report: $(BUILD)/yacuiba_ofe/$(FINAL_STAGE).odb flow/revision_report.tcl
	$(call level_environment,yacuiba_ofe) REVISION_STAGE=$(FINAL_STAGE) REVISION_EXPECTED=$(REVISION_EXPECTED) $(PNR) flow/revision_report.tcl \
	    | grep -v -E '^(read |\[INFO|generated-by)' | tee $(BUILD)/yacuiba_ofe/revision_report.log

# The report must fail on a layout without the ties
revision-report-fails: $(BUILD)/ofe_tile/$(FINAL_STAGE).odb flow/revision_report.tcl
	@if $(call level_environment,ofe_tile) REVISION_STAGE=$(FINAL_STAGE) $(PNR) flow/revision_report.tcl \
	        > $(BUILD)/ofe_tile/revision_report_fails.log 2>&1; then \
	    echo "revision report passed a layout without ties"; exit 1; \
	elif grep -q 'Revision report FAILED' $(BUILD)/ofe_tile/revision_report_fails.log; then \
	    grep -m 2 FAIL $(BUILD)/ofe_tile/revision_report_fails.log; echo "revision report failed the tile, as it should"; \
	else \
	    tail -20 $(BUILD)/ofe_tile/revision_report_fails.log; echo "revision report stopped without a verdict"; exit 1; \
	fi

.PHONY: revision-report revision-report-fails

# ============================================================================
# Floorplan checks
# ============================================================================

floorplan-check-ofe_tile floorplan-check-yacuiba_ofe: floorplan-check-%: $(BUILD)/%/4_place.def flow/check_floorplan.py
	TILE_VIEWS=$(TILE_VIEW_DIR) $(PYTHON) flow/check_floorplan.py --level $* \
	    --def $(BUILD)/$*/4_place.def --settings flow/$*/settings.tcl | tee $(BUILD)/$*/floorplan_check.log

# The routed layouts must keep the floorplan, the fences and the chains
floorplan-check-routed-ofe_tile floorplan-check-routed-yacuiba_ofe: floorplan-check-routed-%: \
    $(BUILD)/%/$(FINAL_STAGE).def flow/check_floorplan.py
	TILE_VIEWS=$(TILE_VIEW_DIR) $(PYTHON) flow/check_floorplan.py --level $* \
	    --def $(BUILD)/$*/$(FINAL_STAGE).def --settings flow/$*/settings.tcl | tee $(BUILD)/$*/floorplan_check_routed.log

floorplan-checks-routed: floorplan-check-routed-ofe_tile floorplan-check-routed-yacuiba_ofe

.PHONY: floorplan-check-routed-ofe_tile floorplan-check-routed-yacuiba_ofe floorplan-checks-routed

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
