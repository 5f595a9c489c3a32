# Lane, clock and utilisation reports

REPORT_SCRIPTS := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
SPEF_SLOW ?=
SPEF_FAST ?=
IDEAL_CLOCKS ?= 0

# databases that the reports read
TIMING_DB ?= $(BUILD)/final/rxdfe.odb
PLACED_DB ?= $(BUILD)/db/3_place.odb
FLOORPLAN_DB ?= $(BUILD)/db/2_1_floorplan.odb

.PHONY: lane-report clock-report utilisation-report

# Run a report script once for each corner, each in its own session, into one file. A
# corner fails on a non-zero exit or when its closing PASS line is missing.
define corner_reports
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	@rm -f $(BUILD)/reports/$(2).txt.tmp
	@status=0; \
	for corner in slow fast; do \
	  if [ $$corner = slow ]; then spef="$(SPEF_SLOW)"; else spef="$(SPEF_FAST)"; fi; \
	  CORNER=$$corner SPEF=$$spef DB=$(TIMING_DB) SDC_FILE=$(FUNC_SDC) IDEAL_CLOCKS=$(IDEAL_CLOCKS) \
	    $(OPENROAD) $(REPORT_SCRIPTS)/$(1).tcl 2>&1 | tee $(BUILD)/logs/$(1)_$$corner.log; \
	  code=$${PIPESTATUS[0]}; \
	  cat $(BUILD)/logs/$(1)_$$corner.log >> $(BUILD)/reports/$(2).txt.tmp; \
	  if [ $$code -ne 0 ] || ! grep -q "^$(1): PASS" $(BUILD)/logs/$(1)_$$corner.log; then \
	    echo "$(1): $$corner corner failed"; status=1; \
	  fi; \
	done; \
	mv $(BUILD)/reports/$(2).txt.tmp $(BUILD)/reports/$(2).txt; \
	exit $$status
endef

# window margin, data delay spread, insertion, skew and start margin of each lane, and the
# slew at the SRAM address and write mask pins
lane-report:
	$(call corner_reports,lane_report,lanes)

# core and transmit clock insertion and skew
clock-report:
	$(call corner_reports,clock_report,clocks)

# utilisation and aspect of the core
utilisation-report:
	@mkdir -p $(BUILD)/reports
	@DB=$(PLACED_DB) FLOORPLAN_DB=$(FLOORPLAN_DB) $(OPENROAD) $(REPORT_SCRIPTS)/utilisation.tcl 2>&1 | tee $(BUILD)/reports/utilisation.txt.tmp; \
	code=$${PIPESTATUS[0]}; \
	mv $(BUILD)/reports/utilisation.txt.tmp $(BUILD)/reports/utilisation.txt; \
	test $$code -eq 0 && grep -q "^utilisation: PASS" $(BUILD)/reports/utilisation.txt
