# Wire parasitics correlation

# A level's global-routed and final databases, by default in this checkout's build. For the top,
# also set ARRAY_TILE_VIEWS to the folder of the tile's views that its flow read.
WIRE_RC_LEVEL ?= sumcheck_tile
WIRE_RC_RESULTS ?= $(BUILD)/$(WIRE_RC_LEVEL)/results/asap7/$(WIRE_RC_LEVEL)/base
WIRE_RC_GRT_ODB ?= $(WIRE_RC_RESULTS)/5_1_grt.odb
WIRE_RC_ROUTED_ODB ?= $(WIRE_RC_RESULTS)/6_final.odb
# 'extract' runs OpenRCX with the platform's rules on the routed database instead
WIRE_RC_SPEF ?= $(WIRE_RC_RESULTS)/6_final.spef
WIRE_RC_SDC ?= $(ROOT)/constraints/$(WIRE_RC_LEVEL)_func.sdc \
  $(wildcard $(ROOT)/constraints/$(WIRE_RC_LEVEL)_func_multicycle.sdc)
WIRE_RC_SETTINGS ?= $(FLOW_HOME)/platforms/asap7/setRC.tcl
WIRE_RC_WORK ?= $(BUILD)/wire_rc/$(WIRE_RC_LEVEL)
# Where to write the fitted settings, if anywhere
WIRE_RC_WRITE ?=
# Two sessions side by side, two threads each
WIRE_RC_THREADS ?= 2

wire_rc_session = WIRE_RC_STAGE=$(1) WIRE_RC_ODB=$(2) WIRE_RC_SDC="$(WIRE_RC_SDC)" \
  WIRE_RC_SETTINGS=$(WIRE_RC_SETTINGS) WIRE_RC_SPEF=$(WIRE_RC_SPEF) WIRE_RC_WORK=$(WIRE_RC_WORK) \
  $(call flow,$(WIRE_RC_LEVEL)) WORK_HOME=$(WIRE_RC_WORK)/flow NUM_CORES=$(WIRE_RC_THREADS) run \
  RUN_SCRIPT=$(ROOT)/scripts/wire_rc_correlation.tcl RUN_LOG_NAME_STEM=wire_rc_$(1) \
  > $(WIRE_RC_WORK)/$(1).log 2>&1

.PHONY: wire-rc
wire-rc:
	@rm -rf $(WIRE_RC_WORK); mkdir -p $(WIRE_RC_WORK)
	@echo "wire-rc: $(WIRE_RC_LEVEL), estimate and extraction sessions"
	@$(call wire_rc_session,estimate,$(WIRE_RC_GRT_ODB)) & estimate=$$!; \
	$(call wire_rc_session,extraction,$(WIRE_RC_ROUTED_ODB)); extraction=$$?; \
	wait $$estimate; estimate=$$?; \
	grep -h "^wire_rc:\|^WIRE RC FAIL\|^Error" $(WIRE_RC_WORK)/estimate.log $(WIRE_RC_WORK)/extraction.log; \
	if [ $$estimate -ne 0 ] || [ $$extraction -ne 0 ] || \
	  ! grep -q "^wire_rc: estimate done" $(WIRE_RC_WORK)/estimate.log || \
	  ! grep -q "^wire_rc: extraction done" $(WIRE_RC_WORK)/extraction.log; then \
	  echo "WIRE RC FAIL: a session did not finish, see $(WIRE_RC_WORK)/estimate.log and extraction.log"; exit 1; \
	fi
	python3 $(ROOT)/scripts/wire_rc_fit.py --work $(WIRE_RC_WORK) --settings $(WIRE_RC_SETTINGS) \
	  --label $(WIRE_RC_LEVEL) $(if $(WIRE_RC_WRITE),--write-settings $(WIRE_RC_WRITE))

# Setup slack of the worst endpoints at global route against the final database with its SPEF
GRT_SLACK_PATHS ?= 100
GRT_SLACK_WORK ?= $(BUILD)/grt_slack/$(WIRE_RC_LEVEL)
GRT_SLACK_SETTINGS ?= $(WIRE_RC_SETTINGS)

grt_slack_session = GRT_SLACK_STAGE=$(1) GRT_SLACK_ODB=$(2) GRT_SLACK_SDC="$(WIRE_RC_SDC)" \
  GRT_SLACK_SETTINGS=$(GRT_SLACK_SETTINGS) GRT_SLACK_SPEF=$(WIRE_RC_SPEF) GRT_SLACK_WORK=$(GRT_SLACK_WORK) \
  GRT_SLACK_PATHS=$(GRT_SLACK_PATHS) \
  $(call flow,$(WIRE_RC_LEVEL)) WORK_HOME=$(GRT_SLACK_WORK)/flow NUM_CORES=$(WIRE_RC_THREADS) run \
  RUN_SCRIPT=$(ROOT)/scripts/grt_slack_correlation.tcl RUN_LOG_NAME_STEM=grt_slack_$(1) \
  > $(GRT_SLACK_WORK)/$(1).log 2>&1

.PHONY: grt-slack
grt-slack:
	@rm -rf $(GRT_SLACK_WORK); mkdir -p $(GRT_SLACK_WORK)
	@for stage in global_route final; do \
	  echo "grt-slack: $(WIRE_RC_LEVEL), $$stage session"; \
	  odb=$$([ $$stage = final ] && echo $(WIRE_RC_ROUTED_ODB) || echo $(WIRE_RC_GRT_ODB)); \
	  $(call grt_slack_session,$$stage,$$odb); status=$$?; \
	  grep -h "^grt_slack:\|^GRT SLACK FAIL\|^Error\|^worst slack\|^tns" $(GRT_SLACK_WORK)/$$stage.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^grt_slack: $$stage done" $(GRT_SLACK_WORK)/$$stage.log; then \
	    echo "GRT SLACK FAIL: the $$stage session did not finish, see $(GRT_SLACK_WORK)/$$stage.log"; exit 1; \
	  fi; \
	done
