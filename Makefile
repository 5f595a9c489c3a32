# Warkworth-RXDFE build
SHELL := /bin/bash
JOBS ?= 8
THREADS ?= $(JOBS)
PYTHON ?= python3
CONFIG := signoff/rxdfe.toml
BUILD ?= build/rxdfe
TAPS ?= 4

.PHONY: test bench model-check model-check-all early floorplan-check xcheck signoff signoff-run

# what CI runs
test: bench model-check place-check early floorplan-check

# design rules, the testbench and mutants on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(JOBS) --out build/signoff/bench

# filter responses, reference model and IQ training at the chosen TAPS
model-check:
	$(PYTHON) model/check_filters.py
	$(PYTHON) model/check_model.py
	$(PYTHON) model/iq_model.py --taps $(TAPS)

# IQ training at every accepted TAPS
model-check-all:
	$(PYTHON) model/iq_model.py --taps 4 5 6 7 8

# constraints and taps on the placed database
early: $(BUILD)/place/rxdfe.odb
	signoff run $(CONFIG) --early $< -j $(JOBS) --out build/signoff/early

# floorplan and scan targets on the placed database
floorplan-check: $(BUILD)/place/rxdfe.odb
	BUILD=$(BUILD) openroad -no_init -exit scripts/check_floorplan.tcl

# no control output unknown after each reset, four-state RTL simulation
xcheck:
	bash scripts/xcheck_sim.sh -o rtl -w $(BUILD)/xcheck

# The whole sign-off: the flow to GDS, the command, and the project's own scripts. Every part
# runs even when an earlier one fails, and the target fails if any part failed.
SIGNOFF_PARTS = signoff-run lane-report clock-report utilisation-report scan-shift xcheck-netlist handoff

# The lane and clock reports read the sign-off's own parasitics of the slow and fast corners.
SIGNOFF_SPEF = build/signoff/rxdfe/parasitics

signoff:
	$(MAKE) gds
	$(MAKE) -k $(SIGNOFF_PARTS) SPEF_SLOW=$(SIGNOFF_SPEF)/ss_100C_1v60.spef SPEF_FAST=$(SIGNOFF_SPEF)/ff_n40C_1v95.spef

signoff-run: $(BUILD)/final/rxdfe.gds
	signoff run $(CONFIG) -j $(JOBS) --out build/signoff/rxdfe

include flow/flow.mk

include flow/handoff.mk
include scripts/reports.mk
