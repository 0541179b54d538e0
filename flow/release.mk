# ----------------------------------------------------------------------------
# release.mk
# Release 1.3 layouts: the 1.2 base and a metal revision
# ----------------------------------------------------------------------------

# Release 1.3 kept the base layers of release 1.2 and changed the top in
# metal only: the base rebuilt by release 1.2's own sources and flow from
# the repository's history, at the thread count that release was built
# with, and held to the committed sums of its DEF files, and the top the
# metal-only stage's change of the base top. The build no longer includes
# this file, since the top now has base layers of its own. It runs as part
# of make signoff at commit 944be78, where flow/physical.mk includes it.

# ============================================================================
# Base
# ============================================================================

BASE_COMMIT  := 56c43ddfc4e1f9deac7e6295a695a3ff6caec98d
BASE_THREADS := 6
BASE_SUMS    := flow/base/release_1.2.sha256
BASE_DIR     := $(BUILD)/base/1.2
BASE_BUILD   := $(BASE_DIR)/src/build
BASE_CHECKED := $(BASE_DIR)/checked

$(eval $(call content_stamp,base,flow/base.sh $(BASE_SUMS),$(BASE_COMMIT) $(BASE_THREADS)))

# The tile of the release is the base tile, in place
$(BASE_CHECKED): $(STAMPS)/base.sha256
	@mkdir -p $(BASE_DIR)
	@rm -f $@
	flow/base.sh $(BASE_COMMIT) $(BASE_THREADS) $(BASE_DIR) $(BASE_SUMS) | tee $(BASE_DIR)/check.log
	@if [ -e $(BUILD)/ofe_tile ] && [ ! -L $(BUILD)/ofe_tile ]; then rm -rf $(BUILD)/ofe_tile; fi
	ln -sfn base/1.2/src/build/ofe_tile $(BUILD)/ofe_tile
	@cp $(BASE_DIR)/check.log $@

base: $(BASE_CHECKED)

# The stop before the stage, seen on a planted difference: a copy of the
# sums with one DEF sum changed must fail the check of the built base
base-check-fails: $(BASE_CHECKED) flow/base.sh
	@sed '0,/^[0-9a-f]/s/^\([0-9a-f]\{63\}\)[0-9a-f]/\10/' $(BASE_SUMS) > $(BASE_DIR)/bad.sha256
	@if ! cmp -s $(BASE_DIR)/bad.sha256 $(BASE_SUMS) \
	        && flow/base.sh $(BASE_COMMIT) $(BASE_THREADS) $(BASE_DIR) $(BASE_DIR)/bad.sha256 --check-only \
	        > $(BASE_DIR)/bad.log 2>&1; then \
	    echo "base check passed a planted DEF difference"; exit 1; \
	elif grep -q '^Base check FAILED' $(BASE_DIR)/bad.log && grep -q '^FAIL  ' $(BASE_DIR)/bad.log; then \
	    grep -E '^FAIL|^Base check' $(BASE_DIR)/bad.log; echo "base check failed the planted difference, as it should"; \
	else \
	    cat $(BASE_DIR)/bad.log; echo "base check stopped without a verdict"; exit 1; \
	fi
	@if flow/base.sh 0000000000000000000000000000000000000000 $(BASE_THREADS) $(BASE_DIR)/missing $(BASE_SUMS) \
	        > $(BASE_DIR)/missing.log 2>&1; then \
	    echo "base check passed a commit that is not in the history"; exit 1; \
	elif grep -q "^Base check FAILED: release commit .* is not in this repository's history" $(BASE_DIR)/missing.log; then \
	    cat $(BASE_DIR)/missing.log; echo "base check failed the missing commit, as it should"; \
	else \
	    cat $(BASE_DIR)/missing.log; echo "base check stopped without a verdict on the missing commit"; exit 1; \
	fi

.PHONY: base base-check-fails

# The tile's timing views are characterised on the base build's
# extraction, whose SPEF files are therefore the tile's SPEF views
TILE_VIEW_RUN := $(BASE_BUILD)/signoff-runs/ofe_tile.full

$(TILE_VIEW_RUN)/%: $(BASE_CHECKED)
	@test -e $@ || { echo "$@ is not in the release 1.2 base"; exit 1; }

# The placed top of the base stands for the release's placement, which the
# metal revision keeps, so that a run through placement needs no change
TOP_SCAN_DB    ?= $(BASE_BUILD)/yacuiba_ofe/4_place.odb
TOP_STITCH_LOG ?= $(BASE_BUILD)/yacuiba_ofe/4_place.log

$(BASE_BUILD)/yacuiba_ofe/%: $(BASE_CHECKED)
	@test -e $@ || { echo "$@ is not in the release 1.2 base"; exit 1; }

# Every file of the tile comes from the base, which must hold it
$(BUILD)/ofe_tile/%: $(BASE_CHECKED)
	@test -e $@ || { echo "$@ is not in the release 1.2 base"; exit 1; }

# ============================================================================
# Top
# ============================================================================

# The metal-only stage of eco.mk, run on the base top with the RTL of
# rtl/ in place of a case, into a folder of its own. The top's folder then
# takes the base top's files and the stage's database, netlist and GDS,
# and keeps the synthesis of rtl/. The stage runs at the base's thread
# count too, so that the released top repeats whatever the command line
# gives.
RELEASE_ECO_DIR := $(BUILD)/release
RELEASE_TOP     := $(BUILD)/yacuiba_ofe/release.txt
RELEASE_ECO      = $(SUBMAKE) THREADS=$(BASE_THREADS) ECO_DIR=$(RELEASE_ECO_DIR) ECO_CASES=flow/release \
                   ECO_RELEASE_yacuiba_ofe=$(BASE_BUILD)/yacuiba_ofe

$(eval $(call content_stamp,release-top,$(TOP_SYNTH_FILES) $(TILE_VIEWS) tools/synth_patch.tcl flow/eco_patch.py \
    flow/eco_def.py flow/eco_gds.py flow/scripts/eco_metal.tcl flow/scripts/load.tcl flow/scripts/gds_top.py flow/eco.mk,\
    $(SYNTH_VERSION) $(PNR_VERSION) $(BASE_COMMIT) $(BASE_THREADS)))

$(RELEASE_TOP): $(STAMPS)/release-top.sha256 $(BASE_CHECKED)
	@rm -f $@
	$(RELEASE_ECO) eco-stage-yacuiba_ofe
	$(RELEASE_ECO) eco-gds-yacuiba_ofe
	@mkdir -p $(BUILD)/yacuiba_ofe
	@cd $(BASE_BUILD)/yacuiba_ofe && for entry in *; do \
	    case $$entry in synth|abstract|8_fill.*|yacuiba_ofe*.gds) ;; *) rm -rf $(CURDIR)/$(BUILD)/yacuiba_ofe/$$entry; cp -a $$entry $(CURDIR)/$(BUILD)/yacuiba_ofe/;; esac; \
	done
	cp $(RELEASE_ECO_DIR)/yacuiba_ofe/8_fill.odb $(RELEASE_ECO_DIR)/yacuiba_ofe/8_fill.def $(RELEASE_ECO_DIR)/yacuiba_ofe/8_fill.v \
	    $(RELEASE_ECO_DIR)/yacuiba_ofe/yacuiba_ofe.gds $(BUILD)/yacuiba_ofe/
	@{ echo "base      $(BASE_COMMIT)"; \
	   echo "base DEF  $$(sha256sum < $(BASE_BUILD)/yacuiba_ofe/8_fill.def | cut -c1-64)"; \
	   echo "DEF       $$(sha256sum < $(BUILD)/yacuiba_ofe/8_fill.def | cut -c1-64)"; \
	   grep -h '^ECO' $(foreach log,1_patch 2_route 3_finish,$(RELEASE_ECO_DIR)/yacuiba_ofe/$(log).log); } > $@
	@cat $@

release-top: $(RELEASE_TOP)

# The patch synthesis of rtl/, which sign-off proves the top equal to
$(RELEASE_ECO_DIR)/yacuiba_ofe/%: $(RELEASE_TOP)
	@test -e $@ || { echo "$@ is not in the metal-only stage's folder"; exit 1; }

.PHONY: release-top

# Every other file of the top comes from the base or the stage, through
# the release's folder
$(BUILD)/yacuiba_ofe/%: $(RELEASE_TOP)
	@test -e $@ || { echo "$@ is not in the release 1.3 top"; exit 1; }

# ============================================================================
# Stage targets
# ============================================================================

ofe_tile-place ofe_tile-fill: $(BASE_CHECKED)
yacuiba_ofe-place: $(BASE_CHECKED)
yacuiba_ofe-fill: $(RELEASE_TOP)
ofe_tile-gds: $(TILE_GDS)
yacuiba_ofe-gds: $(TOP_GDS)
ofe_tile-abstract: $(TILE_VIEWS)

.PHONY: ofe_tile-place ofe_tile-fill yacuiba_ofe-place yacuiba_ofe-fill ofe_tile-gds yacuiba_ofe-gds ofe_tile-abstract

# ============================================================================
# Mask layers of the metal revision
# ============================================================================

# The release 1.3 top against the release 1.2 top, layer by layer; a base
# layer that differs fails, and so must a planted poly shape
GDS_LAYERS_DIR   := $(BUILD)/gds_layers
GDS_LAYER_NAMES  := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
BASE_TOP_GDS     := $(BASE_BUILD)/yacuiba_ofe/yacuiba_ofe.gds

gds-layers: flow/gds_layers.py $(TOP_GDS) $(BASE_CHECKED)
	@mkdir -p $(GDS_LAYERS_DIR)
	$(PYTHON) flow/gds_layers.py --old $(BASE_TOP_GDS) --new $(TOP_GDS) --layers $(GDS_LAYER_NAMES) \
	    --report $(GDS_LAYERS_DIR)/yacuiba_ofe.txt

gds-layers-fails: flow/gds_layers.py $(BASE_CHECKED)
	@mkdir -p $(GDS_LAYERS_DIR)
	$(PYTHON) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	    top = layout.top_cell(); top.shapes(layout.layer(5, 0)).insert(db.Box(0, 0, 130, 1000)); layout.write(sys.argv[2])' \
	    $(BASE_TOP_GDS) $(GDS_LAYERS_DIR)/planted_poly.gds
	@if $(PYTHON) flow/gds_layers.py --old $(BASE_TOP_GDS) --new $(GDS_LAYERS_DIR)/planted_poly.gds --layers $(GDS_LAYER_NAMES) \
	        --report $(GDS_LAYERS_DIR)/planted_poly.txt > $(GDS_LAYERS_DIR)/planted_poly.log 2>&1; then \
	    echo "GDS comparison passed a planted poly shape"; exit 1; \
	elif grep -q '^GatPoly.drawing .*FAIL, a base layer changed' $(GDS_LAYERS_DIR)/planted_poly.txt; then \
	    grep 'FAIL' $(GDS_LAYERS_DIR)/planted_poly.txt; echo "GDS comparison failed the planted poly shape, as it should"; \
	else \
	    tail -20 $(GDS_LAYERS_DIR)/planted_poly.log; echo "GDS comparison stopped without a verdict"; exit 1; \
	fi

.PHONY: gds-layers gds-layers-fails

# ============================================================================
# Revision ties of the base
# ============================================================================

# The code comparison must fail on the release 1.2 top, whose ties read 0
revision-report-base-fails: $(BASE_CHECKED) flow/revision_report.tcl
	@mkdir -p $(BUILD)/revision
	@if $(call level_environment,yacuiba_ofe) BUILD_DIR=$(BASE_BUILD)/yacuiba_ofe REVISION_STAGE=$(FINAL_STAGE) \
	        REVISION_EXPECTED=$(REVISION_EXPECTED) $(PNR) flow/revision_report.tcl > $(BUILD)/revision/base_fails.log 2>&1; then \
	    echo "revision report passed the release 1.2 top against metal revision $(REVISION_EXPECTED)"; exit 1; \
	elif grep -q '^FAIL  the ties read 0x00, and the RTL states' $(BUILD)/revision/base_fails.log; then \
	    grep '^FAIL' $(BUILD)/revision/base_fails.log; echo "revision report failed the release 1.2 top, as it should"; \
	else \
	    tail -20 $(BUILD)/revision/base_fails.log; echo "revision report stopped without a verdict"; exit 1; \
	fi

.PHONY: revision-report-base-fails

# ============================================================================
# Steps of continuous integration and of the whole sign-off
# ============================================================================

CI_RELEASE_STEPS      := base-check-fails
SIGNOFF_RELEASE_STEPS := base-check-fails revision-report-base-fails gds-layers gds-layers-fails mutants-high-water \
                         eco-picture eco-ofe_tile

# ============================================================================
# Picture of the change
# ============================================================================

# The top's changed nets in one colour and the spares that they join in
# another, about the register block
$(IMAGE_DIR)/yacuiba_ofe_metal_revision.png: $(RELEASE_TOP) flow/scripts/picture_eco.tcl
	@mkdir -p $(@D)
	LEVEL=yacuiba_ofe PICTURE_DEF=$(BUILD)/yacuiba_ofe/$(FINAL_STAGE).def PICTURE_FILE=$@ \
	    PICTURE_LEFS="$(TILE_VIEW_DIR)/ofe_tile.lef" PICTURE_CHANGES=$(RELEASE_ECO_DIR)/yacuiba_ofe/changes_routed.txt \
	    $(PICTURE_WINDOW) flow/scripts/picture_eco.tcl > $(BUILD)/yacuiba_ofe/picture_eco.log 2>&1 \
	    || { tail -20 $(BUILD)/yacuiba_ofe/picture_eco.log; exit 1; }
	$(PICTURE_PALETTE) $@ -colors 64 PNG8:$@

eco-picture: $(IMAGE_DIR)/yacuiba_ofe_metal_revision.png

.PHONY: eco-picture
