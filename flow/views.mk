# Hand-off views of both levels

# Final databases
HANDOFF_TILE_FINAL ?= $(BUILD)/sumcheck_tile/results/asap7/sumcheck_tile/eco
HANDOFF_ARRAY_FINAL ?= $(BUILD)/sumcheck_array/results/asap7/sumcheck_array/eco
HANDOFF_TILE_CHAINS ?= $(BUILD)/sumcheck_tile/results/asap7/sumcheck_tile/base/scan_chains.tsv
HANDOFF_ARRAY_CHAINS ?= $(BUILD)/sumcheck_array/results/asap7/sumcheck_array/base/scan_chains.tsv
HANDOFF_TILE_VIEWS ?= $(BUILD)/sumcheck_tile/views
HANDOFF_SRAM_LIB ?= $(BUILD)/views/fakeram_256x128_no_power.lib
HANDOFF_EXTRACTION ?= $(BUILD)/signoff

HANDOFF := $(BUILD)/views_handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift capture
HANDOFF_LEVELS := sumcheck_tile sumcheck_array
HANDOFF_COMMIT := $(shell git -C $(ROOT) describe --always --dirty)

# Corners
# The kit's lists are named here unexpanded, so that the flow's own make expands them.
HANDOFF_SPEF_slow := SS
HANDOFF_SPEF_typical := TT
HANDOFF_SPEF_fast := FF
HANDOFF_KIT_slow := $$(WC_NLDM_LIB_FILES)
HANDOFF_KIT_typical := $$(TC_NLDM_LIB_FILES)
HANDOFF_KIT_fast := $$(BC_NLDM_LIB_FILES)
handoff_libs = $(HANDOFF_KIT_$(2))$(if $(filter sumcheck_array,$(1)), \
  $(HANDOFF_TILE_VIEWS)/sumcheck_tile_$(2).lib $(HANDOFF_SRAM_LIB))

# Levels
HANDOFF_FINAL_sumcheck_tile = $(HANDOFF_TILE_FINAL)
HANDOFF_FINAL_sumcheck_array = $(HANDOFF_ARRAY_FINAL)
HANDOFF_SDC_sumcheck_tile_func := $(ROOT)/constraints/sumcheck_tile_func.sdc
HANDOFF_SDC_sumcheck_tile_shift := $(ROOT)/constraints/sumcheck_tile_shift.sdc
HANDOFF_SDC_sumcheck_array_func := $(ROOT)/constraints/sumcheck_array_func.sdc \
  $(ROOT)/constraints/sumcheck_array_func_multicycle.sdc
HANDOFF_SDC_sumcheck_array_shift := $(ROOT)/constraints/sumcheck_array_shift.sdc
HANDOFF_SDC_sumcheck_tile_capture := $(ROOT)/constraints/sumcheck_tile_capture.sdc
HANDOFF_SDC_sumcheck_array_capture := $(ROOT)/constraints/sumcheck_array_capture.sdc

# Run one session in the flow's environment, with its logs in the work folder
handoff_run = $(call flow,$(1)) WORK_HOME=$(HANDOFF_WORK)/flow_$(1) NUM_CORES=2 FLOW_VARIANT=handoff run \
  RUN_SCRIPT=$(ROOT)/flow/common/$(2) RUN_LOG_NAME_STEM=$(3)
handoff_log = $(HANDOFF_WORK)/flow_$(1)/logs/asap7/$(1)/handoff/$(2).log

.PHONY: views views-arcs
views: $(HANDOFF)/README.txt
	@echo "views: written to $(HANDOFF), listed in $(HANDOFF)/README.txt"

# Copies
# The tile's LEF and Liberty are the ones that the top was built and signed off with.
HANDOFF_TILE_COPIES := $(addprefix $(HANDOFF)/sumcheck_tile/,sumcheck_tile.lef \
  $(foreach corner,$(HANDOFF_CORNERS),sumcheck_tile_$(corner).lib))

$(HANDOFF_TILE_COPIES): $(HANDOFF)/sumcheck_tile/%: $(HANDOFF_TILE_VIEWS)/% $(BUILD)/sumcheck_tile/stamps/views.done
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF)/sumcheck_tile/sumcheck_tile.gds: $(HANDOFF_TILE_FINAL)/6_final.gds
	@mkdir -p $(dir $@)
	cp $< $@

define handoff_netlist
$(HANDOFF)/$(1)/$(1).v: $(HANDOFF_FINAL_$(1))/6_final.v
	@mkdir -p $$(dir $$@)
	@test -s $$< || { echo "views: missing or empty $$<"; exit 1; }
	cp $$< $$@
endef

# Take the sign-off extraction only when the sign-off read the final database itself
define handoff_extraction
$(HANDOFF)/$(1)/$(1)_$(2).spef: $(HANDOFF_EXTRACTION)/$(1)/parasitics/$(HANDOFF_SPEF_$(2)).spef \
  $(HANDOFF_EXTRACTION)/$(1)/layout/final.odb $(HANDOFF_FINAL_$(1))/6_final.odb
	@mkdir -p $$(dir $$@)
	@test -s $$< || { echo "views: missing or empty $$<"; exit 1; }
	@cmp -s $(HANDOFF_EXTRACTION)/$(1)/layout/final.odb $(HANDOFF_FINAL_$(1))/6_final.odb || \
	  { echo "views: the sign-off of $(1) read another database than $(HANDOFF_FINAL_$(1))/6_final.odb"; exit 1; }
	cp $$< $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_netlist,$(level))) \
  $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_extraction,$(level),$(corner)))))

# Top GDS, with the tile's layout merged in unless the flow's GDS holds it already
$(HANDOFF)/sumcheck_array/sumcheck_array.gds: $(HANDOFF_ARRAY_FINAL)/6_final.gds $(HANDOFF_TILE_FINAL)/6_final.gds \
  $(ROOT)/flow/common/handoff_gds.py
	@mkdir -p $(dir $@)
	$(PYTHON_EXE) $(ROOT)/flow/common/handoff_gds.py --top $< --tile $(HANDOFF_TILE_FINAL)/6_final.gds \
	  --tile-cell sumcheck_tile --out $@.part || { rm -f $@.part; exit 1; }
	mv $@.part $@

# Scan chain lists, traced in both netlists first
$(HANDOFF)/sumcheck_array/sumcheck_array_scan_chains.tsv: $(HANDOFF)/sumcheck_tile/sumcheck_tile.v \
  $(HANDOFF)/sumcheck_array/sumcheck_array.v $(HANDOFF_TILE_CHAINS) $(HANDOFF_ARRAY_CHAINS) \
  $(ROOT)/flow/common/handoff_scan_chains.py
	python3 $(ROOT)/flow/common/handoff_scan_chains.py \
	  --tile-netlist $(HANDOFF)/sumcheck_tile/sumcheck_tile.v --tile-list $(HANDOFF_TILE_CHAINS) \
	  --top-netlist $(HANDOFF)/sumcheck_array/sumcheck_array.v --top-list $(HANDOFF_ARRAY_CHAINS) \
	  --tile-out $(HANDOFF)/sumcheck_tile/sumcheck_tile_scan_chains.tsv --top-out $@.part || { rm -f $@.part; exit 1; }
	mv $@.part $@

$(HANDOFF)/sumcheck_tile/sumcheck_tile_scan_chains.tsv: $(HANDOFF)/sumcheck_array/sumcheck_array_scan_chains.tsv

# Top timing models and abstract
# Each corner is written in a session of its own, from the functional constraints without their
# driving cell, which write_timing_model would add to every arc of a clock port. Its input arcs
# are then timed again with the derates and an 80 ps input edge, as the tile's are. Constraints
# under exceptions or across clocks keep the model's value and are listed in the log.
$(HANDOFF_WORK)/sumcheck_array_views.sdc: $(ROOT)/constraints/sumcheck_array_func.sdc
	@mkdir -p $(dir $@)
	grep -v set_driving_cell $< > $@

define handoff_model
$(HANDOFF)/sumcheck_array/sumcheck_array_$(1).lib: $(HANDOFF_ARRAY_FINAL)/6_final.odb \
  $(HANDOFF)/sumcheck_array/sumcheck_array_$(1).spef $(HANDOFF_WORK)/sumcheck_array_views.sdc \
  $(ROOT)/constraints/sumcheck_array_func_multicycle.sdc $(HANDOFF_TILE_VIEWS)/sumcheck_tile_$(1).lib \
  $(HANDOFF_SRAM_LIB) $(ROOT)/flow/common/write_views.tcl $(ROOT)/flow/common/view_arcs.tcl \
  $(ROOT)/flow/common/view_arcs.py
	@echo "views: sumcheck_array $(1) Liberty and abstract"
	@$$(call handoff_run,sumcheck_array,write_views.tcl,views_$(1)) \
	  VIEW_CORNER=$(1) VIEW_DIR=$(HANDOFF)/sumcheck_array VIEW_ODB=$(HANDOFF_ARRAY_FINAL)/6_final.odb \
	  'VIEW_SDC=$(HANDOFF_WORK)/sumcheck_array_views.sdc $(ROOT)/constraints/sumcheck_array_func_multicycle.sdc' \
	  VIEW_SPEF=$(HANDOFF)/sumcheck_array/sumcheck_array_$(1).spef \
	  'VIEW_LIBS=$$(call handoff_libs,sumcheck_array,$(1))' > /dev/null 2>&1 && \
	  grep -q "^views: .* no power data" $(call handoff_log,sumcheck_array,views_$(1)) || \
	  { rm -f $$@; echo "views: sumcheck_array $(1) failed, see $(call handoff_log,sumcheck_array,views_$(1))"; \
	    grep -E "^\[ERROR|^Error" $(call handoff_log,sumcheck_array,views_$(1)); exit 1; }
	@echo "views: sumcheck_array $(1) input arcs"
	@$$(call handoff_run,sumcheck_array,view_arcs.tcl,view_arcs_$(1)) \
	  VIEW_CORNER=$(1) VIEW_ODB=$(HANDOFF_ARRAY_FINAL)/6_final.odb VIEW_INPUT_SLEW=$(TILE_VIEW_INPUT_SLEW) \
	  'VIEW_SDC=$(HANDOFF_WORK)/sumcheck_array_views.sdc $(ROOT)/constraints/sumcheck_array_func_multicycle.sdc' \
	  VIEW_SPEF=$(HANDOFF)/sumcheck_array/sumcheck_array_$(1).spef VIEW_ARCS=$(HANDOFF_WORK)/sumcheck_array_$(1)_arcs.tsv \
	  'VIEW_LIBS=$$(call handoff_libs,sumcheck_array,$(1))' > /dev/null 2>&1 || \
	  { rm -f $$@; echo "views: sumcheck_array $(1) arcs failed, see $(call handoff_log,sumcheck_array,view_arcs_$(1))"; exit 1; }
	@python3 $(ROOT)/flow/common/view_arcs.py $$@ $(HANDOFF_WORK)/sumcheck_array_$(1)_arcs.tsv \
	  --max-transition $(TILE_VIEW_INPUT_SLEW) || { rm -f $$@; exit 1; }
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model,$(corner))))

$(HANDOFF)/sumcheck_array/sumcheck_array.lef: $(HANDOFF)/sumcheck_array/sumcheck_array_fast.lib

# Constraints of each mode and corner
# The port delays are resolved on the final layout, so each corner has its own file. The file is
# kept only when the netlist view, read with it alone, gives every port the slack that the
# committed constraints give on the layout.
define handoff_constraints
$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc: $(HANDOFF_FINAL_$(1))/6_final.odb $(HANDOFF)/$(1)/$(1).v \
  $(HANDOFF)/$(1)/$(1)_$(3).spef $(HANDOFF_SDC_$(1)_$(2)) $(if $(filter sumcheck_array,$(1)), \
  $(HANDOFF_TILE_VIEWS)/sumcheck_tile_$(3).lib $(HANDOFF_SRAM_LIB)) \
  $(ROOT)/flow/common/write_handoff_sdc.tcl $(ROOT)/flow/common/check_handoff_sdc.tcl \
  $(ROOT)/flow/common/handoff_common.tcl
	@echo "views: $(1) $(2) constraints at $(3)"
	@mkdir -p $(HANDOFF_WORK)
	@rm -f $$@
	@$$(call handoff_run,$(1),write_handoff_sdc.tcl,sdc_$(2)_$(3)) \
	  VIEW_MODE=$(2) VIEW_CORNER=$(3) VIEW_ODB=$(HANDOFF_FINAL_$(1))/6_final.odb \
	  VIEW_SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef 'VIEW_SDC=$(HANDOFF_SDC_$(1)_$(2))' \
	  'VIEW_LIBS=$$(call handoff_libs,$(1),$(3))' VIEW_WORK=$(HANDOFF_WORK) VIEW_ROOT=$(ROOT) \
	  VIEW_COMMIT=$(HANDOFF_COMMIT) VIEW_OUT=$(HANDOFF_WORK)/$(1)_$(2)_$(3).sdc \
	  VIEW_SLACKS=$(HANDOFF_WORK)/$(1)_$(2)_$(3).committed.slacks > /dev/null 2>&1 || \
	  { echo "views: $(1) $(2) $(3) constraints failed, see $(call handoff_log,$(1),sdc_$(2)_$(3))"; \
	    grep -E "^\[ERROR|^Error" $(call handoff_log,$(1),sdc_$(2)_$(3)); exit 1; }
	@$$(call handoff_run,$(1),check_handoff_sdc.tcl,sdc_check_$(2)_$(3)) \
	  VIEW_CORNER=$(3) VIEW_DESIGN=$(1) VIEW_NETLIST=$(HANDOFF)/$(1)/$(1).v \
	  VIEW_SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef VIEW_SDC=$(HANDOFF_WORK)/$(1)_$(2)_$(3).sdc \
	  'VIEW_LIBS=$$(call handoff_libs,$(1),$(3))' VIEW_WORK=$(HANDOFF_WORK) \
	  VIEW_SLACKS=$(HANDOFF_WORK)/$(1)_$(2)_$(3).committed.slacks > /dev/null 2>&1 || \
	  { echo "views: $(1) $(2) $(3) constraints check failed, see $(call handoff_log,$(1),sdc_check_$(2)_$(3))"; \
	    grep -E "^\[ERROR|^Error" $(call handoff_log,$(1),sdc_check_$(2)_$(3)); exit 1; }
	@if sed -n '/handoff: .* reading .*\.sdc$$$$/,/handoff: .* read .*\.sdc$$$$/p' \
	  $(call handoff_log,$(1),sdc_check_$(2)_$(3)) | grep -E "\[(WARNING|ERROR) (STA|ORD)-[0-9]+\]"; then \
	  echo "views: $(1) $(2) $(3) constraints warn when read alone"; exit 1; fi
	@grep "^handoff: .* port slacks match" $(call handoff_log,$(1),sdc_check_$(2)_$(3))
	cp $(HANDOFF_WORK)/$(1)_$(2)_$(3).sdc $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_constraints,$(level),$(mode),$(corner))))))

# List of the views
HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS), \
  $(HANDOFF)/$(level)/$(level).gds $(HANDOFF)/$(level)/$(level).lef $(HANDOFF)/$(level)/$(level).v \
  $(HANDOFF)/$(level)/$(level)_scan_chains.tsv \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/$(level)_$(corner).lib $(HANDOFF)/$(level)/$(level)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/$(level)_$(mode)_$(corner).sdc)))

$(HANDOFF)/README.txt: $(HANDOFF_FILES) $(ROOT)/flow/common/handoff_readme.py
	python3 $(ROOT)/flow/common/handoff_readme.py --root $(HANDOFF) --commit $(HANDOFF_COMMIT) \
	  --tile-final $(patsubst $(ROOT)/%,%,$(HANDOFF_TILE_FINAL)) \
	  --array-final $(patsubst $(ROOT)/%,%,$(HANDOFF_ARRAY_FINAL)) --out $@ $(HANDOFF_FILES)

# Top timing models beside the top's own timing, at the slow and fast corners
HANDOFF_ARCS := s_axis_tdata[5] setup s_axis_tdata[5] hold hwdata[3] setup hwdata[3] hold \
  m_axis_tvalid output hrdata[3] output digest_out_valid output

views-arcs: $(HANDOFF)/arc_comparison.tsv

define handoff_arcs
@echo "views: sumcheck_array own timing at $(1)"
@$(call handoff_run,sumcheck_array,compare_handoff_arcs.tcl,arcs_$(1)) \
	  VIEW_CORNER=$(1) VIEW_ODB=$(HANDOFF_ARRAY_FINAL)/6_final.odb \
	  'VIEW_SDC=$(HANDOFF_WORK)/sumcheck_array_views.sdc $(ROOT)/constraints/sumcheck_array_func_multicycle.sdc' \
	  VIEW_SPEF=$(HANDOFF)/sumcheck_array/sumcheck_array_$(1).spef \
	  'VIEW_LIBS=$(call handoff_libs,sumcheck_array,$(1))' 'VIEW_ARCS=$(HANDOFF_ARCS)' \
	  VIEW_OUT=$(HANDOFF_WORK)/arcs_$(1).tsv > /dev/null 2>&1 || \
	  { echo "views: arcs at $(1) failed, see $(call handoff_log,sumcheck_array,arcs_$(1))"; exit 1; }
endef

$(HANDOFF)/arc_comparison.tsv: $(HANDOFF)/sumcheck_array/sumcheck_array_slow.lib \
  $(HANDOFF)/sumcheck_array/sumcheck_array_fast.lib $(ROOT)/flow/common/compare_handoff_arcs.tcl \
  $(ROOT)/flow/common/compare_handoff_arcs.py
	$(call handoff_arcs,slow)
	$(call handoff_arcs,fast)
	python3 $(ROOT)/flow/common/compare_handoff_arcs.py --load 10 --out $@ \
	  --corner slow $(HANDOFF)/sumcheck_array/sumcheck_array_slow.lib $(HANDOFF_WORK)/arcs_slow.tsv \
	  --corner fast $(HANDOFF)/sumcheck_array/sumcheck_array_fast.lib $(HANDOFF_WORK)/arcs_fast.tsv
