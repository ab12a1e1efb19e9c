# Timing reports

TIMING_REPORTS := $(BUILD)/timing_reports
TIMING_CASES := func/SS func/TT func/FF shift/SS shift/TT shift/FF capture/SS capture/TT capture/FF
TIMING_FLAT := $(foreach case,$(TIMING_CASES),$(TIMING_REPORTS)/flat/$(case)/session.log)
TIMING_LEVELS := $(foreach level,tile array,$(foreach case,$(TIMING_CASES),$(TIMING_REPORTS)/$(level)/$(case)/session.log))

.PHONY: timing-reports

# Setup and hold of every mode and corner for the tile, the array over the tile's view, and flat.
# The flat sessions run one after another beside the others, because each takes about 3.5 GB.
timing-reports:
	@rm -rf $(TIMING_REPORTS); mkdir -p $(TIMING_REPORTS); \
	start=$$(date +%s); \
	$(MAKE) --no-print-directory -j1 -k -f $(firstword $(MAKEFILE_LIST)) $(TIMING_FLAT) & flat=$$!; \
	$(MAKE) --no-print-directory -j1 -k -f $(firstword $(MAKEFILE_LIST)) $(TIMING_LEVELS); levels=$$?; \
	wait $$flat; flat=$$?; \
	echo "timing-reports: 27 sessions in $$(( $$(date +%s) - start )) s"; \
	if [ $$flat -ne 0 ] || [ $$levels -ne 0 ]; then echo "TIMING REPORTS FAIL: a session did not finish"; exit 1; fi; \
	python3 $(ROOT)/scripts/timing_summary.py --reports $(TIMING_REPORTS) --out $(ROOT)/runs/timing_summary.rst

# One sta session, named LEVEL/MODE/CORNER by its folder
$(TIMING_REPORTS)/%/session.log:
	@set -- $(subst /, ,$*); \
	echo "timing-reports: $* started"; \
	mkdir -p $(@D); \
	start=$$(date +%s); \
	commit=$$(git -C $(ROOT) rev-parse --short=12 HEAD); \
	FLAT_LEVEL=$$1 FLAT_MODE=$$2 FLAT_CORNER=$$3 FLAT_VERDICT=0 FLAT_WORK=$(TIMING_REPORTS)/$$1 \
	  timeout 1200 sta -no_init -exit -threads 2 $(ROOT)/scripts/flat_timing.tcl > $@.run 2>&1; \
	status=$$?; \
	grep "^flat_timing: .*WNS\|^TIMING\|^Error" $@.run | sed "s|^|timing-reports: $* |"; \
	for report in setup.rpt hold.rpt slack.rpt; do \
	  [ -s $(@D)/$$report ] || { echo "timing-reports: $* wrote no $$report"; status=1; }; \
	done; \
	grep -q "^TIMING REPORTS WRITTEN" $@.run || status=1; \
	if [ $$status -ne 0 ]; then \
	  grep "^flat_timing:" $@.run | tail -2 | sed "s|^|timing-reports: $* |"; \
	  echo "timing-reports: $* failed, see $@.run"; exit 1; \
	fi; \
	echo "commit $$commit" >> $@.run; \
	echo "started $$start" >> $@.run; \
	echo "elapsed $$(( $$(date +%s) - start )) s" >> $@.run; \
	mv $@.run $@
