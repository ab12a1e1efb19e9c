# Sumcheck array build

# Threads of each flow run. Results repeat exactly only at a fixed count, so each level pins its own,
# and a stage may pin its own over its level's. The tile's flow from its floorplan on runs alone
# while the top waits for its views, so it takes twelve threads. The top's stages from global
# placement on run on twelve beside the tile's sign-off (four), and its closing ECO, which runs
# alone, on fourteen: detailed routing is most of its time and scales with threads.
NUM_CORES ?= 4
$(foreach stage,floorplan global_place place cts grt route final abstract,$(eval NUM_CORES_sumcheck_tile_$(stage) ?= 12))
NUM_CORES_sumcheck_array ?= 8
$(foreach stage,global_place place cts grt route final abstract,$(eval NUM_CORES_sumcheck_array_$(stage) ?= 12))
NUM_CORES_sumcheck_array_eco ?= 14
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(ROOT)/build

# The platform sets DONT_USE_CELLS itself, so the lists go on the flow's command line. Synthesis
# must not map to DFFHQx4, which has no scan twin, and maps without SLVT, which timing repair then
# uses only where a path needs it. After the scan swap the scan flops may be resized.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* *_ASAP7_75t_SL
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_*

# Flow steps of each stage
STEPS_synth := do-yosys-canonicalize do-yosys do-1_synth
STEPS_floorplan := do-floorplan
STEPS_global_place := do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
STEPS_place := do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
STEPS_cts := do-cts
STEPS_grt := do-5_1_grt
STEPS_route := do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
STEPS_final := do-finish do-gds
STEPS_abstract := do-generate_abstract

PREVIOUS_floorplan := synth
PREVIOUS_global_place := floorplan
PREVIOUS_place := global_place
PREVIOUS_cts := place
PREVIOUS_grt := cts
PREVIOUS_route := grt
PREVIOUS_final := route
PREVIOUS_abstract := final

# Global route is a stage of its own, so that a run can be judged there before detailed routing
STAGES := synth floorplan global_place place cts grt route final abstract

# Arguments of every flow run of a level
flow_arguments = WORK_HOME=$(BUILD)/$(1) NUM_CORES=$(or $(NUM_CORES_$(1)_$(2)),$(NUM_CORES_$(1)),$(NUM_CORES)) \
  DONT_USE_CELLS="$(if $(filter synth,$(2)),$(SYNTH_DONT_USE),$(FLOW_DONT_USE))"
# Run a stage's steps one after another even when make runs jobs side by side, since the flow's
# step targets do not depend on each other.
flow = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk

# Stage rules: $(1) design, $(2) short name, $(3) stage
# A stage reruns when the digest of its inputs changes or an earlier stage has rerun. The digest
# file is rewritten only when its content changes, so dates set by a checkout do not count.
define stage_rules
$(BUILD)/$(1)/stamps/$(3).digest: FORCE
	@mkdir -p $$(dir $$@)
	@python3 $(ROOT)/flow/common/stage_digest.py --stage $(3) --root $(ROOT) \
	  --config $(ROOT)/flow/$(1)/config.mk $$(call flow_arguments,$(1),$(3)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1) $(3): inputs changed"; fi

$(BUILD)/$(1)/stamps/$(3).done: $(BUILD)/$(1)/stamps/$(3).digest \
  $(if $(PREVIOUS_$(3)),$(BUILD)/$(1)/stamps/$(PREVIOUS_$(3)).done)
	@echo "$(1) $(3): running $(STEPS_$(3))"
	$$(call flow,$(1)) $$(call flow_arguments,$(1),$(3)) $(STEPS_$(3))
	@touch $$@

.PHONY: $(2)-$(3)
$(2)-$(3): $(BUILD)/$(1)/stamps/$(3).done
endef

.PHONY: FORCE
FORCE:

# Tile
$(foreach stage,$(STAGES),$(eval $(call stage_rules,sumcheck_tile,tile,$(stage))))

.PHONY: tile
tile: tile-views

# Array, whose own rules take precedence when they exist
ifneq ($(wildcard $(ROOT)/flow/sumcheck_array/level.mk),)
include $(ROOT)/flow/sumcheck_array/level.mk
else
$(foreach stage,$(STAGES),$(eval $(call stage_rules,sumcheck_array,array,$(stage))))
$(BUILD)/sumcheck_array/stamps/synth.done: $(BUILD)/sumcheck_tile/stamps/abstract.done
endif

# Flow check of the tile through global placement
# Each mode fails on a warning while its constraints are read, such as a name that matches nothing.
TILE_RESULTS := $(BUILD)/sumcheck_tile/results/asap7/sumcheck_tile/base
TILE_LOGS := $(BUILD)/sumcheck_tile/logs/asap7/sumcheck_tile/base

.PHONY: flow-check-tile
flow-check-tile: $(BUILD)/sumcheck_tile/stamps/global_place.done
	@for mode in func shift capture; do \
	  echo "flow check: $$mode mode on 3_3_place_gp.odb"; \
	  $(call flow,sumcheck_tile) $(call flow_arguments,sumcheck_tile,global_place) run \
	    RUN_SCRIPT=$(ROOT)/flow/common/flow_check.tcl RUN_LOG_NAME_STEM=flow_check_$$mode \
	    CHECK_ODB=3_3_place_gp.odb CHECK_SDC=$(ROOT)/constraints/sumcheck_tile_$$mode.sdc > /dev/null 2>&1; \
	  if ! grep -q "^flow check: .* clean$$" $(TILE_LOGS)/flow_check_$$mode.log || \
	    sed -n '/flow check: .* reading .*\.sdc/,$$p' $(TILE_LOGS)/flow_check_$$mode.log | \
	    grep -E "FLOW CHECK FAIL|\[(WARNING|ERROR) (STA|ORD)-[0-9]+\]|^Error"; then \
	    echo "flow check: $$mode mode failed, see $(TILE_LOGS)/flow_check_$$mode.log"; exit 1; \
	  fi; \
	done
	@echo "flow check: pass"

# Floorplan and scan targets
.PHONY: check-floorplan-tile
check-floorplan-tile: $(BUILD)/sumcheck_tile/stamps/place.done
	CHECK_ODB=$(TILE_RESULTS)/3_place.odb CHECK_CONFIG=$(ROOT)/flow/sumcheck_tile/config.mk \
	  openroad -no_init -no_splash -exit -threads $(NUM_CORES) $(ROOT)/tests/check_floorplan.tcl

.PHONY: clean-tile
clean-tile:
	rm -rf $(BUILD)/sumcheck_tile

# Tile ECO on the routed database
# The ECO writes the fill stage of the flow variant eco, whose final report and GDS the flow then
# makes as usual.
TILE_ECO_RESULTS := $(BUILD)/sumcheck_tile/results/asap7/sumcheck_tile/eco
TILE_ECO_LOGS := $(BUILD)/sumcheck_tile/logs/asap7/sumcheck_tile/eco

.PHONY: tile-eco
tile-eco: $(BUILD)/sumcheck_tile/stamps/eco.done

# Rerun the ECO and the views when their scripts' content changes, not their dates
$(BUILD)/sumcheck_tile/stamps/eco.digest: FORCE
	@mkdir -p $(dir $@)
	@cd $(ROOT) && sha256sum flow/sumcheck_tile/eco.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "sumcheck_tile eco: script changed"; fi

$(BUILD)/sumcheck_tile/stamps/eco.done: $(BUILD)/sumcheck_tile/stamps/final.done $(BUILD)/sumcheck_tile/stamps/eco.digest
	@echo "tile eco: repairing $(TILE_RESULTS)/6_final.odb"
	@rm -f $(TILE_ECO_RESULTS)/6_1_fill.odb
	$(call flow,sumcheck_tile) $(call flow_arguments,sumcheck_tile,final) FLOW_VARIANT=eco run \
	  RUN_SCRIPT=$(ROOT)/flow/sumcheck_tile/eco.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_SOURCE=$(TILE_RESULTS) > /dev/null
	@test -f $(TILE_ECO_RESULTS)/6_1_fill.odb || { echo "tile eco: failed, see $(TILE_ECO_LOGS)/5_4_eco.log"; exit 1; }
	$(call flow,sumcheck_tile) $(call flow_arguments,sumcheck_tile,final) FLOW_VARIANT=eco do-6_report do-gds
	@touch $@

# Tile hand-off views
# Each Liberty view is written in a session of its own with one corner loaded, from the functional
# constraints without their driving cell, which write_timing_model would add to every arc.
# write_timing_model leaves out the derates and takes an ideal edge at each input, so a second
# session times every input's setup and hold again with both, and view_arcs.py puts those values
# into the view with the edge as each input's max_transition (doc/plan.rst, Tile views).
TILE_VIEWS := $(BUILD)/sumcheck_tile/views
TILE_CORNERS := slow typical fast
TILE_VIEW_INPUT_SLEW := 80

.PHONY: tile-views
tile-views: $(BUILD)/sumcheck_tile/stamps/views.done

TILE_VIEW_INPUTS := flow/common/write_views.tcl flow/common/view_arcs.tcl flow/common/view_arcs.py \
  constraints/sumcheck_tile_func.sdc
$(BUILD)/sumcheck_tile/stamps/views.digest: FORCE
	@mkdir -p $(dir $@)
	@cd $(ROOT) && { sha256sum $(TILE_VIEW_INPUTS); echo "input slew $(TILE_VIEW_INPUT_SLEW)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "sumcheck_tile views: inputs changed"; fi

$(BUILD)/sumcheck_tile/stamps/views.done: $(BUILD)/sumcheck_tile/stamps/eco.done $(BUILD)/sumcheck_tile/stamps/views.digest
	@mkdir -p $(TILE_VIEWS)
	grep -v set_driving_cell $(ROOT)/constraints/sumcheck_tile_func.sdc > $(TILE_VIEWS)/sumcheck_tile_views.sdc
	@for corner in $(TILE_CORNERS); do \
	  echo "tile views: $$corner corner"; \
	  $(call flow,sumcheck_tile) $(call flow_arguments,sumcheck_tile,final) FLOW_VARIANT=eco run \
	    RUN_SCRIPT=$(ROOT)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner VIEW_DIR=$(TILE_VIEWS) VIEW_ODB=$(TILE_ECO_RESULTS)/6_final.odb \
	    VIEW_SDC=$(TILE_VIEWS)/sumcheck_tile_views.sdc VIEW_SPEF=$(TILE_ECO_RESULTS)/6_final.spef > /dev/null; \
	  grep -q "^views: .* no power data" $(TILE_ECO_LOGS)/views_$$corner.log || \
	    { echo "tile views: $$corner failed, see $(TILE_ECO_LOGS)/views_$$corner.log"; exit 1; }; \
	  echo "tile views: $$corner input arcs"; \
	  $(call flow,sumcheck_tile) $(call flow_arguments,sumcheck_tile,final) FLOW_VARIANT=eco run \
	    RUN_SCRIPT=$(ROOT)/flow/common/view_arcs.tcl RUN_LOG_NAME_STEM=view_arcs_$$corner \
	    VIEW_CORNER=$$corner VIEW_ODB=$(TILE_ECO_RESULTS)/6_final.odb VIEW_INPUT_SLEW=$(TILE_VIEW_INPUT_SLEW) \
	    VIEW_SDC=$(TILE_VIEWS)/sumcheck_tile_views.sdc VIEW_SPEF=$(TILE_ECO_RESULTS)/6_final.spef \
	    VIEW_ARCS=$(TILE_VIEWS)/sumcheck_tile_$${corner}_arcs.tsv > /dev/null || \
	    { echo "tile views: $$corner arcs failed, see $(TILE_ECO_LOGS)/view_arcs_$$corner.log"; exit 1; }; \
	  python3 $(ROOT)/flow/common/view_arcs.py $(TILE_VIEWS)/sumcheck_tile_$$corner.lib \
	    $(TILE_VIEWS)/sumcheck_tile_$${corner}_arcs.tsv --max-transition $(TILE_VIEW_INPUT_SLEW) --strict || exit 1; \
	done
	cp $(TILE_ECO_RESULTS)/6_final.v $(TILE_VIEWS)/sumcheck_tile.v
	cp $(TILE_ECO_RESULTS)/6_final.spef $(TILE_VIEWS)/sumcheck_tile.spef
	cp $(ROOT)/constraints/sumcheck_tile_func.sdc $(TILE_VIEWS)/sumcheck_tile.sdc
	cp $(TILE_RESULTS)/scan_chains.tsv $(TILE_VIEWS)/sumcheck_tile_scan_chains.tsv
	@touch $@
	@echo "tile views: written to $(TILE_VIEWS)"

# Continuous integration
# The function checks of both levels run beside the tile's flow, which CI takes through placement.
SIGNOFF_CORES ?= 4
CI_OUT := $(BUILD)/ci

.PHONY: ci ci-function-tile ci-function-array ci-flow ci-early-tile
ci:
	@echo "ci: function checks and the tile's flow, side by side"
	$(MAKE) --no-print-directory -j 4 ci-function-tile ci-function-array ci-flow operand-bus-check operand-bus-proof command-latency
	$(MAKE) --no-print-directory -j 2 ci-early-tile ci-early-array
	@echo "ci: pass"

ci-function-tile:
	signoff run signoff/sumcheck_tile.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(CI_OUT)/tile_function

ci-function-array:
	signoff run signoff/sumcheck_array.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(CI_OUT)/array_function

ci-flow: flow-check-tile check-floorplan-tile

ci-early-tile: $(BUILD)/sumcheck_tile/stamps/place.done
	signoff run signoff/sumcheck_tile.toml --early $(TILE_RESULTS)/3_place.odb -j $(SIGNOFF_CORES) --out $(CI_OUT)/tile_early

# Early check of the array in CI, on its synthesized netlist
# The tile's views come from its placed database here, because CI does not route the tile. They
# give the array's synthesis its black box and are good for nothing else.
CI_VIEWS_HOME := $(CI_OUT)/tile_views
CI_VIEWS := $(CI_VIEWS_HOME)/results/asap7/sumcheck_tile/base
CI_ARRAY_HOME := $(CI_OUT)/array
CI_ARRAY_NETLIST := $(CI_ARRAY_HOME)/results/asap7/sumcheck_array/base/1_2_yosys.v

.PHONY: ci-early-array
ci-early-array: $(BUILD)/sumcheck_tile/stamps/place.done strip-liberty
	@mkdir -p $(CI_VIEWS)
	cp $(TILE_RESULTS)/3_place.odb $(TILE_RESULTS)/3_place.sdc $(CI_VIEWS)/
	@for corner in slow fast typical; do \
	  echo "ci: placed tile views, $$corner corner"; \
	  $(call flow,sumcheck_tile) $(call flow_arguments,sumcheck_tile,place) WORK_HOME=$(CI_VIEWS_HOME) \
	    ABSTRACT_SOURCE=3_place CORNERS=$$corner 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES)' \
	    do-generate_abstract > $(CI_VIEWS_HOME)/views_$$corner.log 2>&1 || \
	    { echo "ci: views failed, see $(CI_VIEWS_HOME)/views_$$corner.log"; exit 1; }; \
	done
	@echo "ci: array synthesis"
	$(call flow,sumcheck_array) $(call flow_arguments,sumcheck_array,synth) WORK_HOME=$(CI_ARRAY_HOME) \
	  ARRAY_TILE_LEF=$(CI_VIEWS)/sumcheck_tile.lef ARRAY_TILE_SLOW_LIB=$(CI_VIEWS)/sumcheck_tile_slow.lib \
	  ARRAY_TILE_FAST_LIB=$(CI_VIEWS)/sumcheck_tile_fast.lib $(STEPS_synth) > $(CI_ARRAY_HOME).log 2>&1 || \
	  { tail -20 $(CI_ARRAY_HOME).log; exit 1; }
	signoff run signoff/sumcheck_array.toml --early $(CI_ARRAY_NETLIST) -D tile_views=$(CI_VIEWS) \
	  -j $(SIGNOFF_CORES) --out $(CI_OUT)/array_early

# Own sign-off scripts and the formal proof
include $(ROOT)/scripts/scripts.mk
include $(ROOT)/formal/formal.mk
include $(ROOT)/scripts/power.mk
include $(ROOT)/scripts/ir.mk
include $(ROOT)/scripts/reports.mk
include $(ROOT)/scripts/wire_rc.mk

# Sign-off of every level from the committed files
# The tile is built through its ECO and views, and its sign-off runs beside the top's flow on
# those views. The top is then signed off on fourteen threads. The project's own scripts, the
# hand-off views and the timing reports read the sign-off's outputs and run side by side after it
# (about ten threads and 15 GB together). The run goes on past a failing part so that every
# report is written, and fails at the end.
SIGNOFF_CORES_ARRAY ?= 14
# SIGNOFF_RECORD=1 writes both levels' figures to runs/signoff.csv ('signoff help project', record)
SIGNOFF_RECORD ?=
signoff_record = $(if $(filter 1,$(SIGNOFF_RECORD)),--record)
.PHONY: signoff signoff-tile signoff-array
signoff:
	@failed=""; \
	$(MAKE) --no-print-directory -k -j 2 signoff-tile array-eco || failed="$$failed tile-or-top-flow"; \
	$(MAKE) --no-print-directory signoff-array || failed="$$failed array"; \
	$(MAKE) --no-print-directory -k -j 3 own-checks views timing-reports || failed="$$failed own-checks-or-hand-off"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and script passed"

signoff-tile: $(BUILD)/sumcheck_tile/stamps/views.done
	signoff run signoff/sumcheck_tile.toml -j $(SIGNOFF_CORES) $(signoff_record)

signoff-array: $(BUILD)/sumcheck_array/stamps/eco.done strip-liberty
	signoff run signoff/sumcheck_array.toml -j $(SIGNOFF_CORES_ARRAY) $(signoff_record)

# Hand-off views of both levels
include $(ROOT)/flow/views.mk
