# ----------------------------------------------------------------------------
# rc_compare.mk
# Stage parasitics against sign-off's on the routed levels
# ----------------------------------------------------------------------------

# Each level and corner is timed on the parasitics of its last whole
# sign-off run and on the two kinds that the routed stages repair on: the
# estimate from the global routes and the extraction. Each case names the
# RC file that both take and may give the extraction a capacitance scale
# for the slow and the fast corner, and gets its own tables. The databases
# are not prerequisites, so that the comparison never rebuilds a stage.
#
# The platform's values are those of release 1.1, and the project's file
# sets the vias to the technology LEF's. The last case scales the
# extraction's capacitance, 8.8% (tile) and 8.3% (top) above sign-off's
# nominal one, to sign-off's 1.12 and 0.88 of nominal (1.12 / 1.085 and
# 0.88 / 1.085), as the ECO stage does.
RC_COMPARE_DIR       ?= $(BUILD)/rc_compare
RC_COMPARE_ENDPOINTS ?= 200
RC_COMPARE_CASES     ?= platform:$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl \
                        project:flow/scripts/stage_rc.tcl \
                        project_scaled:flow/scripts/stage_rc.tcl:1.032:0.811
RC_COMPARE_RUNS      := ofe_tile:$(TILE_SIGNOFF_OUT) yacuiba_ofe:$(TOP_SIGNOFF_OUT)

# rc_compare_slacks PARASITICS RC_FILE SLACK_FILE: one session of a level and corner
rc_compare_slacks = $(call level_environment,$$level) RC_COMPARE_STEP=slacks RC_COMPARE_CORNER=$$corner \
                    RC_COMPARE_SIGNOFF=$$out RC_COMPARE_PARASITICS=$(1) RC_COMPARE_RC=$(2) RC_COMPARE_SLACKS=$(3) \
                    RC_COMPARE_CAPACITANCE_SCALE=$$scale $(PNR) -log $(basename $(3)).log flow/rc_compare.tcl > /dev/null \
                    || { tail -5 $(basename $(3)).log; echo "rc compare FAILED  $(3)"; exit 1; }

rc-compare: flow/rc_compare.tcl
	@mkdir -p $(RC_COMPARE_DIR)
	@rm -f $(RC_COMPARE_DIR)/summary.txt
	@for run in $(RC_COMPARE_RUNS); do \
	    level=$${run%%:*}; out=$${run#*:}; \
	    for corner in slow fast; do \
	        base=$(RC_COMPARE_DIR)/$${level}_$$corner; \
	        scale=; \
	        $(call rc_compare_slacks,signoff,,$${base}_signoff.txt); \
	        for case in $(RC_COMPARE_CASES); do \
	            IFS=: read -r name file slow fast <<< "$$case"; \
	            scale=$$([ $$corner = slow ] && echo "$$slow" || echo "$$fast"); \
	            $(call rc_compare_slacks,global_route,$$file,$${base}_$${name}_global_route.txt); \
	            $(call rc_compare_slacks,extraction,$$file,$${base}_$${name}_extraction.txt); \
	            LEVEL=$$level RC_COMPARE_STEP=compare RC_COMPARE_LABEL="$$level $$corner $$name" \
	                RC_COMPARE_ENDPOINTS=$(RC_COMPARE_ENDPOINTS) RC_COMPARE_SIGNOFF_SLACKS=$${base}_signoff.txt \
	                RC_COMPARE_ESTIMATES="global_route $${base}_$${name}_global_route.txt extraction $${base}_$${name}_extraction.txt" \
	                RC_COMPARE_TABLE=$${base}_$$name.rpt $(PNR) -log $${base}_$$name.log flow/rc_compare.tcl > /dev/null \
	                || { tail -5 $${base}_$$name.log; echo "rc compare FAILED  $$level $$corner $$name"; exit 1; }; \
	            grep '^Summary' $${base}_$$name.rpt | tee -a $(RC_COMPARE_DIR)/summary.txt; \
	        done; \
	    done; \
	done

# The comparison must fail on a sign-off run without parasitics and on
# slacks without endpoints
RC_COMPARE_FAULTS := "can't read $(RC_COMPARE_DIR)/no_run/parasitics/slow_1p08V_125C.spef" \
                     "no setup endpoints in sign-off's slacks of ofe_tile slow empty"

rc-compare-fails: flow/rc_compare.tcl
	@mkdir -p $(RC_COMPARE_DIR)
	@: > $(RC_COMPARE_DIR)/empty.txt
	@if $(call level_environment,ofe_tile) RC_COMPARE_STEP=slacks RC_COMPARE_CORNER=slow \
	        RC_COMPARE_SIGNOFF=$(RC_COMPARE_DIR)/no_run RC_COMPARE_PARASITICS=signoff \
	        RC_COMPARE_SLACKS=$(RC_COMPARE_DIR)/no_run.txt $(PNR) flow/rc_compare.tcl > $(RC_COMPARE_DIR)/fails_spef.log 2>&1; then \
	    echo "rc compare passed a run without parasitics"; exit 1; \
	fi
	@if LEVEL=ofe_tile RC_COMPARE_STEP=compare RC_COMPARE_LABEL="ofe_tile slow empty" RC_COMPARE_ENDPOINTS=$(RC_COMPARE_ENDPOINTS) \
	        RC_COMPARE_SIGNOFF_SLACKS=$(RC_COMPARE_DIR)/empty.txt RC_COMPARE_ESTIMATES="global_route $(RC_COMPARE_DIR)/empty.txt" \
	        RC_COMPARE_TABLE=$(RC_COMPARE_DIR)/empty.rpt $(PNR) flow/rc_compare.tcl > $(RC_COMPARE_DIR)/fails_empty.log 2>&1; then \
	    echo "rc compare passed slacks without endpoints"; exit 1; \
	fi
	@for fault in $(RC_COMPARE_FAULTS); do \
	    grep -h -F "$$fault" $(RC_COMPARE_DIR)/fails_spef.log $(RC_COMPARE_DIR)/fails_empty.log | head -1 | grep . \
	        || { echo "rc compare missed the planted fault: $$fault"; exit 1; }; \
	done
	@echo "rc compare failed the missing parasitics and the empty endpoint list, as it should"

.PHONY: rc-compare rc-compare-fails
