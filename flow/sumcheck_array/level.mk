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

# ECO on the routed array
# The ECO writes the fill stage of the flow variant eco, whose final report and GDS the flow then
# makes as usual.
ARRAY_ECO_RESULTS := $(ARRAY_BUILD)/results/asap7/sumcheck_array/eco
ARRAY_ECO_LOGS := $(ARRAY_BUILD)/logs/asap7/sumcheck_array/eco

.PHONY: array-eco
array-eco: $(ARRAY_BUILD)/stamps/eco.done

# Rerun the ECO when its scripts' content changes
ARRAY_ECO_SCRIPTS := $(ARRAY_LEVEL)/eco.tcl $(ROOT)/flow/common/eco_reroute.tcl
$(ARRAY_BUILD)/stamps/eco.digest: FORCE
	@mkdir -p $(dir $@)
	@cd $(ROOT) && sha256sum $(patsubst $(ROOT)/%,%,$(ARRAY_ECO_SCRIPTS)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "sumcheck_array eco: scripts changed"; fi

$(ARRAY_BUILD)/stamps/eco.done: $(ARRAY_BUILD)/stamps/final.done $(ARRAY_BUILD)/stamps/eco.digest
	@echo "array eco: repairing $(ARRAY_RESULTS)/6_final.odb"
	@rm -f $(ARRAY_ECO_RESULTS)/6_1_fill.odb
	$(array_flow) FLOW_VARIANT=eco run RUN_SCRIPT=$(ARRAY_LEVEL)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_SOURCE=$(ARRAY_RESULTS) > /dev/null
	@test -f $(ARRAY_ECO_RESULTS)/6_1_fill.odb || { echo "array eco: failed, see $(ARRAY_ECO_LOGS)/5_4_eco.log"; exit 1; }
	$(array_flow) FLOW_VARIANT=eco do-6_report do-gds
	@touch $@

# Second, timing-only ECO on the first ECO's routed and extracted database
ARRAY_ECO_TIMING_RESULTS := $(ARRAY_BUILD)/results/asap7/sumcheck_array/eco_timing
ARRAY_ECO_TIMING_LOGS := $(ARRAY_BUILD)/logs/asap7/sumcheck_array/eco_timing

.PHONY: array-eco-timing
array-eco-timing: $(ARRAY_BUILD)/stamps/eco_timing.done

$(ARRAY_BUILD)/stamps/eco_timing.digest: FORCE
	@mkdir -p $(dir $@)
	@cd $(ROOT) && sha256sum flow/sumcheck_array/eco_timing.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "sumcheck_array eco_timing: script changed"; fi

$(ARRAY_BUILD)/stamps/eco_timing.done: $(ARRAY_BUILD)/stamps/eco.done $(ARRAY_BUILD)/stamps/eco_timing.digest
	@echo "array eco_timing: repairing $(ARRAY_ECO_RESULTS)/6_final.odb"
	@rm -f $(ARRAY_ECO_TIMING_RESULTS)/6_1_fill.odb
	$(array_flow) FLOW_VARIANT=eco_timing run RUN_SCRIPT=$(ARRAY_LEVEL)/eco_timing.tcl RUN_LOG_NAME_STEM=5_4_eco_timing \
	  ECO_SOURCE=$(ARRAY_ECO_RESULTS) > /dev/null
	@test -f $(ARRAY_ECO_TIMING_RESULTS)/6_1_fill.odb || { echo "array eco_timing: failed, see $(ARRAY_ECO_TIMING_LOGS)/5_4_eco_timing.log"; exit 1; }
	$(array_flow) FLOW_VARIANT=eco_timing do-6_report do-gds
	@touch $@

# Routing of the nets that the timing ECO left without wires
ARRAY_ECO_ROUTE_RESULTS := $(ARRAY_BUILD)/results/asap7/sumcheck_array/eco_route
ARRAY_ECO_ROUTE_LOGS := $(ARRAY_BUILD)/logs/asap7/sumcheck_array/eco_route

.PHONY: array-eco-route
array-eco-route: $(ARRAY_BUILD)/stamps/eco_route.done

$(ARRAY_BUILD)/stamps/eco_route.digest: FORCE
	@mkdir -p $(dir $@)
	@cd $(ROOT) && sha256sum flow/sumcheck_array/eco_route.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "sumcheck_array eco_route: script changed"; fi

$(ARRAY_BUILD)/stamps/eco_route.done: $(ARRAY_BUILD)/stamps/eco_timing.done $(ARRAY_BUILD)/stamps/eco_route.digest
	@echo "array eco_route: routing $(ARRAY_ECO_TIMING_RESULTS)/6_1_fill.odb"
	@rm -f $(ARRAY_ECO_ROUTE_RESULTS)/6_1_fill.odb
	$(array_flow) FLOW_VARIANT=eco_route run RUN_SCRIPT=$(ARRAY_LEVEL)/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route \
	  ECO_SOURCE=$(ARRAY_ECO_TIMING_RESULTS) > /dev/null
	@test -f $(ARRAY_ECO_ROUTE_RESULTS)/6_1_fill.odb || { echo "array eco_route: failed, see $(ARRAY_ECO_ROUTE_LOGS)/5_4_eco_route.log"; exit 1; }
	$(array_flow) FLOW_VARIANT=eco_route do-6_report do-gds
	@touch $@

# Closing ECO on the routing ECO's database: slew, setup and hold repair with the operand bus
# multicycle path, and detailed route of the changed nets
ARRAY_ECO_CLOSE_RESULTS := $(ARRAY_BUILD)/results/asap7/sumcheck_array/eco_close
ARRAY_ECO_CLOSE_LOGS := $(ARRAY_BUILD)/logs/asap7/sumcheck_array/eco_close
ARRAY_MULTICYCLE_SDC := $(ROOT)/constraints/sumcheck_array_func_multicycle.sdc

.PHONY: array-eco-close
array-eco-close: $(ARRAY_BUILD)/stamps/eco_close.done

$(ARRAY_BUILD)/stamps/eco_close.digest: FORCE
	@mkdir -p $(dir $@)
	@cd $(ROOT) && sha256sum flow/sumcheck_array/eco_close.tcl $(patsubst $(ROOT)/%,%,$(ARRAY_MULTICYCLE_SDC)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "sumcheck_array eco_close: inputs changed"; fi

$(ARRAY_BUILD)/stamps/eco_close.done: $(ARRAY_BUILD)/stamps/eco_route.done $(ARRAY_BUILD)/stamps/eco_close.digest
	@echo "array eco_close: repairing $(ARRAY_ECO_ROUTE_RESULTS)/6_final.odb"
	@rm -f $(ARRAY_ECO_CLOSE_RESULTS)/6_1_fill.odb
	$(array_flow) FLOW_VARIANT=eco_close run RUN_SCRIPT=$(ARRAY_LEVEL)/eco_close.tcl RUN_LOG_NAME_STEM=5_4_eco_close \
	  ECO_SOURCE=$(ARRAY_ECO_ROUTE_RESULTS) ARRAY_MULTICYCLE_SDC=$(ARRAY_MULTICYCLE_SDC) > /dev/null
	@test -f $(ARRAY_ECO_CLOSE_RESULTS)/6_1_fill.odb || { echo "array eco_close: failed, see $(ARRAY_ECO_CLOSE_LOGS)/5_4_eco_close.log"; exit 1; }
	$(array_flow) FLOW_VARIANT=eco_close do-6_report do-gds
	@touch $@

# Threshold-voltage swap of the scan input buffers whose shift-mode hold is short, on the closing
# ECO's database. The routing stands, so only the final report and GDS are made again.
ARRAY_ECO_VT_RESULTS := $(ARRAY_BUILD)/results/asap7/sumcheck_array/eco_vt
ARRAY_ECO_VT_LOGS := $(ARRAY_BUILD)/logs/asap7/sumcheck_array/eco_vt
ARRAY_SHIFT_SDC := $(ROOT)/constraints/sumcheck_array_shift.sdc

.PHONY: array-eco-vt
array-eco-vt: $(ARRAY_BUILD)/stamps/eco_vt.done

$(ARRAY_BUILD)/stamps/eco_vt.digest: FORCE
	@mkdir -p $(dir $@)
	@cd $(ROOT) && sha256sum flow/sumcheck_array/eco_vt.tcl $(patsubst $(ROOT)/%,%,$(ARRAY_SHIFT_SDC)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "sumcheck_array eco_vt: inputs changed"; fi

$(ARRAY_BUILD)/stamps/eco_vt.done: $(ARRAY_BUILD)/stamps/eco_close.done $(ARRAY_BUILD)/stamps/eco_vt.digest
	@echo "array eco_vt: swapping in $(ARRAY_ECO_CLOSE_RESULTS)/6_final.odb"
	@rm -f $(ARRAY_ECO_VT_RESULTS)/6_1_fill.odb
	$(array_flow) FLOW_VARIANT=eco_vt run RUN_SCRIPT=$(ARRAY_LEVEL)/eco_vt.tcl RUN_LOG_NAME_STEM=5_4_eco_vt \
	  ECO_SOURCE=$(ARRAY_ECO_CLOSE_RESULTS) ARRAY_SHIFT_SDC=$(ARRAY_SHIFT_SDC) > /dev/null
	@test -f $(ARRAY_ECO_VT_RESULTS)/6_1_fill.odb || { echo "array eco_vt: failed, see $(ARRAY_ECO_VT_LOGS)/5_4_eco_vt.log"; exit 1; }
	$(array_flow) FLOW_VARIANT=eco_vt do-6_report do-gds
	@touch $@

# Closing ECO for flat timing on the routing ECO's database, and the threshold-voltage swap on its
# result
ARRAY_ECO_FLAT_RESULTS := $(ARRAY_BUILD)/results/asap7/sumcheck_array/eco_flat
ARRAY_ECO_FLAT_LOGS := $(ARRAY_BUILD)/logs/asap7/sumcheck_array/eco_flat
ARRAY_ECO_FLAT_VT_RESULTS := $(ARRAY_BUILD)/results/asap7/sumcheck_array/eco_flat_vt
ARRAY_ECO_FLAT_VT_LOGS := $(ARRAY_BUILD)/logs/asap7/sumcheck_array/eco_flat_vt

.PHONY: array-eco-flat array-eco-flat-vt
array-eco-flat: $(ARRAY_BUILD)/stamps/eco_flat.done
array-eco-flat-vt: $(ARRAY_BUILD)/stamps/eco_flat_vt.done

$(ARRAY_BUILD)/stamps/eco_flat.digest: FORCE
	@mkdir -p $(dir $@)
	@cd $(ROOT) && sha256sum flow/sumcheck_array/eco_flat.tcl $(patsubst $(ROOT)/%,%,$(ARRAY_MULTICYCLE_SDC)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "sumcheck_array eco_flat: inputs changed"; fi

$(ARRAY_BUILD)/stamps/eco_flat.done: $(ARRAY_BUILD)/stamps/eco_route.done $(ARRAY_BUILD)/stamps/eco_flat.digest
	@echo "array eco_flat: repairing $(ARRAY_ECO_ROUTE_RESULTS)/6_final.odb"
	@rm -f $(ARRAY_ECO_FLAT_RESULTS)/6_1_fill.odb
	$(array_flow) FLOW_VARIANT=eco_flat run RUN_SCRIPT=$(ARRAY_LEVEL)/eco_flat.tcl RUN_LOG_NAME_STEM=5_4_eco_flat \
	  ECO_SOURCE=$(ARRAY_ECO_ROUTE_RESULTS) ARRAY_MULTICYCLE_SDC=$(ARRAY_MULTICYCLE_SDC) > /dev/null
	@test -f $(ARRAY_ECO_FLAT_RESULTS)/6_1_fill.odb || { echo "array eco_flat: failed, see $(ARRAY_ECO_FLAT_LOGS)/5_4_eco_flat.log"; exit 1; }
	$(array_flow) FLOW_VARIANT=eco_flat do-6_report do-gds
	@touch $@

$(ARRAY_BUILD)/stamps/eco_flat_vt.digest: FORCE
	@mkdir -p $(dir $@)
	@cd $(ROOT) && sha256sum flow/sumcheck_array/eco_vt.tcl $(patsubst $(ROOT)/%,%,$(ARRAY_SHIFT_SDC)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "sumcheck_array eco_flat_vt: inputs changed"; fi

$(ARRAY_BUILD)/stamps/eco_flat_vt.done: $(ARRAY_BUILD)/stamps/eco_flat.done $(ARRAY_BUILD)/stamps/eco_flat_vt.digest
	@echo "array eco_flat_vt: swapping in $(ARRAY_ECO_FLAT_RESULTS)/6_final.odb"
	@rm -f $(ARRAY_ECO_FLAT_VT_RESULTS)/6_1_fill.odb
	$(array_flow) FLOW_VARIANT=eco_flat_vt run RUN_SCRIPT=$(ARRAY_LEVEL)/eco_vt.tcl RUN_LOG_NAME_STEM=5_4_eco_vt \
	  ECO_SOURCE=$(ARRAY_ECO_FLAT_RESULTS) ARRAY_SHIFT_SDC=$(ARRAY_SHIFT_SDC) > /dev/null
	@test -f $(ARRAY_ECO_FLAT_VT_RESULTS)/6_1_fill.odb || { echo "array eco_flat_vt: failed, see $(ARRAY_ECO_FLAT_VT_LOGS)/5_4_eco_vt.log"; exit 1; }
	$(array_flow) FLOW_VARIANT=eco_flat_vt do-6_report do-gds
	@touch $@

# Placed timing of the array with the operand bus multicycle path, which the flow's placement
# did not read. The report is written to the base variant's logs.
.PHONY: array-place-timing
array-place-timing: $(ARRAY_BUILD)/stamps/place.done
	$(array_flow) run RUN_SCRIPT=$(ROOT)/flow/common/timing_report.tcl RUN_LOG_NAME_STEM=3_place_timing \
	  REPORT_ODB=3_place.odb REPORT_SDC=3_place.sdc NUM_CORES=2
	@grep -E "^report: |^worst slack|^tns" $(ARRAY_BUILD)/logs/asap7/sumcheck_array/base/3_place_timing.log
