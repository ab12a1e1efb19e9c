# Sumcheck array rules

ARRAY_LEVEL := $(ROOT)/flow/sumcheck_array
ARRAY_BUILD := $(BUILD)/sumcheck_array
ARRAY_RESULTS := $(ARRAY_BUILD)/results/asap7/sumcheck_array/base
# The bump feed points are committed with the sign-off configuration that includes them
ARRAY_BUMPS := $(ROOT)/signoff/sumcheck_array.bumps.toml
array_flow = $(call flow,sumcheck_array) $(call flow_arguments,sumcheck_array,floorplan)

# Run the stages after the tile's views
$(foreach stage,$(STAGES),$(eval $(call stage_rules,sumcheck_array,array,$(stage))))

# Wait for the tile's own views, unless others are named on the command line. The digest of
# each stage covers the views' content, so only views that differ rerun the stages that read them.
ifeq ($(origin ARRAY_TILE_LEF),command line)
$(ARRAY_BUILD)/stamps/synth.done: | $(ARRAY_TILE_LEF) $(ARRAY_TILE_SLOW_LIB) $(ARRAY_TILE_FAST_LIB)
else
$(ARRAY_BUILD)/stamps/synth.done: | $(BUILD)/sumcheck_tile/stamps/views.done
endif

# Size the die from the synthesized netlist before the floorplan's digest is taken,
# so that a new tile size reaches the floorplan through DIE_AREA
$(ARRAY_BUILD)/stamps/die_area.done: $(ARRAY_BUILD)/stamps/synth.done \
  $(ARRAY_LEVEL)/die_area.tcl $(ARRAY_LEVEL)/array_layout.tcl
	$(array_flow) run RUN_SCRIPT=$(ARRAY_LEVEL)/die_area.tcl RUN_LOG_NAME_STEM=2_0_die_area
	@touch $@

$(ARRAY_BUILD)/stamps/floorplan.digest: $(ARRAY_BUILD)/stamps/die_area.done

.PHONY: array array-die array-bumps array-grid-check clean-array
array: array-final

array-die: $(ARRAY_BUILD)/stamps/die_area.done

# Write the bump feed points for sign-off
array-bumps: $(ARRAY_BUILD)/stamps/floorplan.done
	$(array_flow) run RUN_SCRIPT=$(ROOT)/scripts/bump_sources.tcl RUN_LOG_NAME_STEM=2_5_bump_sources \
	  BUMP_ODB=$(ARRAY_RESULTS)/2_floorplan.odb BUMP_TOML=$(ARRAY_BUMPS)

# Run the grid alone with estimated loads, fed at the bumps
array-grid-check: array-bumps
	$(array_flow) run RUN_SCRIPT=$(ARRAY_LEVEL)/grid_check.tcl RUN_LOG_NAME_STEM=2_6_grid_check \
	  ARRAY_GRID_ODB=$(ARRAY_RESULTS)/2_floorplan.odb ARRAY_BUMP_TOML=$(ARRAY_BUMPS)

clean-array:
	rm -rf $(ARRAY_BUILD)

# Closing ECO on the flow's routed top. It writes the fill stage of the flow variant eco, whose
# final report and GDS the flow then makes as usual, and reruns when its script or constraints
# change. Sign-off and the hand-off views read its final database. When detailed route stops with
# DRT-1231, the pins that the router names go to eco_retry_pins.txt and eco_route.tcl routes again
# from the saved start of the route without the wires of those pins' cells, twice at most, and a
# third time, should the router stop so again, without the wires of every net (ECO_RETRY_ALL).
ARRAY_ECO_RESULTS := $(ARRAY_BUILD)/results/asap7/sumcheck_array/eco
ARRAY_ECO_LOGS := $(ARRAY_BUILD)/logs/asap7/sumcheck_array/eco
ARRAY_ECO_INPUTS := flow/sumcheck_array/eco.tcl flow/sumcheck_array/eco_route.tcl flow/sumcheck_array/eco_wire_rc.tcl flow/common/spef_subset.py flow/sumcheck_array/flow.sdc \
  constraints/sumcheck_array_func.sdc constraints/sumcheck_array_func_multicycle.sdc

.PHONY: array-eco
array-eco: $(ARRAY_BUILD)/stamps/eco.done

$(ARRAY_BUILD)/stamps/eco.digest: FORCE
	@mkdir -p $(dir $@)
	@cd $(ROOT) && sha256sum $(ARRAY_ECO_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "sumcheck_array eco: inputs changed"; fi

$(ARRAY_BUILD)/stamps/eco.done: $(ARRAY_BUILD)/stamps/final.done $(ARRAY_BUILD)/stamps/eco.digest
	@echo "array eco: repairing $(ARRAY_RESULTS)/6_final.odb"
	@rm -f $(ARRAY_ECO_RESULTS)/6_1_fill.odb
	@rm -f $(ARRAY_ECO_RESULTS)/eco_retry_pins.txt
	-$(call flow,sumcheck_array) $(call flow_arguments,sumcheck_array,eco) FLOW_VARIANT=eco run \
	  RUN_SCRIPT=$(ARRAY_LEVEL)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_SOURCE=$(ARRAY_RESULTS) > /dev/null
	@log=$(ARRAY_ECO_LOGS)/5_4_eco.log; \
	for retry in 1 2 3; do \
	  test -f $(ARRAY_ECO_RESULTS)/6_1_fill.odb && break; \
	  grep -q "^Error: eco.*DRT-1231" $$log || break; \
	  sed -n 's/^\[ERROR DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $$log \
	    >> $(ARRAY_ECO_RESULTS)/eco_retry_pins.txt; \
	  all=`test $$retry = 3 && echo 1 || echo 0`; \
	  echo "array eco: DRT-1231, routing again without the wires of the cells of `sort -u \
	    $(ARRAY_ECO_RESULTS)/eco_retry_pins.txt | tr '\n' ' '`, of every net: $$all"; \
	  log=$(ARRAY_ECO_LOGS)/5_4_eco_retry$$retry.log; \
	  $(call flow,sumcheck_array) $(call flow_arguments,sumcheck_array,eco) FLOW_VARIANT=eco run \
	    RUN_SCRIPT=$(ARRAY_LEVEL)/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_retry$$retry \
	    ECO_SOURCE=$(ARRAY_RESULTS) ECO_RETRY_FILE=$(ARRAY_ECO_RESULTS)/eco_retry_pins.txt \
	    ECO_RETRY_ALL=$$all > /dev/null; \
	done; \
	test -f $(ARRAY_ECO_RESULTS)/6_1_fill.odb || { echo "array eco: failed, see $$log"; exit 1; }
	$(call flow,sumcheck_array) $(call flow_arguments,sumcheck_array,eco) FLOW_VARIANT=eco do-6_report do-gds
	@touch $@

# Placed timing of the array, written to the base variant's logs
.PHONY: array-place-timing
array-place-timing: $(ARRAY_BUILD)/stamps/place.done
	$(array_flow) run RUN_SCRIPT=$(ROOT)/flow/common/timing_report.tcl RUN_LOG_NAME_STEM=3_place_timing \
	  REPORT_ODB=3_place.odb REPORT_SDC=3_place.sdc NUM_CORES=2
	@grep -E "^report: |^worst slack|^tns" $(ARRAY_BUILD)/logs/asap7/sumcheck_array/base/3_place_timing.log
