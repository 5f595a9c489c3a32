# rxdfe hand-off views and netlist simulations

FINAL_DB ?= $(BUILD)/final/rxdfe.odb
FINAL_GDS ?= $(BUILD)/final/rxdfe.gds
HANDOFF = $(BUILD)/handoff
HANDOFF_WORK = $(BUILD)/work/handoff
RCX_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules
CHAINS ?= $(BUILD)/reports/chains.txt
CLOCK_TREE_BUILT ?= 1

.PHONY: handoff handoff-gds handoff-lef handoff-lib handoff-netlist handoff-spef handoff-sdc handoff-pins \
        scan-shift xcheck-netlist

handoff: handoff-gds handoff-lef handoff-lib handoff-netlist handoff-spef handoff-sdc handoff-pins handoff-check

handoff-gds: $(HANDOFF)/rxdfe.gds
handoff-lef: $(HANDOFF)/rxdfe.lef
handoff-lib: $(HANDOFF)/rxdfe_slow.lib $(HANDOFF)/rxdfe_fast.lib
handoff-netlist: $(HANDOFF)/rxdfe.v $(HANDOFF)/rxdfe_power.v
handoff-spef: $(HANDOFF)/rxdfe_slow.spef $(HANDOFF)/rxdfe_fast.spef
handoff-sdc: $(HANDOFF)/rxdfe_func.sdc $(HANDOFF)/rxdfe_shift.sdc
handoff-pins: $(HANDOFF)/rxdfe_pins.csv

# Run one OpenROAD script on the final database with a log of its own. The script writes
# its output through a temporary name, so that make never sees half a file.
HANDOFF_SESSION = @mkdir -p $(@D) $(BUILD)/logs; set -o pipefail; \
	FINAL_DB=$(FINAL_DB) CLOCK_TREE_BUILT=$(CLOCK_TREE_BUILT) OUTPUT=$@

# layout, copied as the flow wrote it
$(HANDOFF)/rxdfe.gds: $(FINAL_GDS) $(FINAL_DB)
	@mkdir -p $(@D)
	test -s $<
	cp $< $@.tmp
	mv $@.tmp $@

# abstract, netlists and pin table
$(HANDOFF)/rxdfe.lef: $(FINAL_DB) $(SUMS)/scripts+handoff_lef.tcl.md5
	$(HANDOFF_SESSION) $(OPENROAD) $(FLOW_DIR)/scripts/handoff_lef.tcl 2>&1 | tee $(BUILD)/logs/handoff_lef.log

$(HANDOFF)/rxdfe.v $(HANDOFF)/rxdfe_power.v &: $(FINAL_DB) $(SUMS)/scripts+handoff_netlist.tcl.md5
	$(HANDOFF_SESSION) OUTPUT_POWER=$(HANDOFF)/rxdfe_power.v OUTPUT=$(HANDOFF)/rxdfe.v \
	  $(OPENROAD) $(FLOW_DIR)/scripts/handoff_netlist.tcl 2>&1 | tee $(BUILD)/logs/handoff_netlist.log

$(HANDOFF)/rxdfe_pins.csv: $(FINAL_DB) $(SUMS)/scripts+handoff_pins.tcl.md5
	$(HANDOFF_SESSION) $(OPENROAD) $(FLOW_DIR)/scripts/handoff_pins.tcl 2>&1 | tee $(BUILD)/logs/handoff_pins.log

# Each mode's constraints are written from a session on the final database with both
# corners' parasitics, at the block's ports alone, and then read back by OpenSTA on an
# empty shell of the block, where any object not found shows as a warning after the reading line.
SDC_CLOCKS_func = core_clk lane0_clk lane1_clk tx_clk
SDC_CLOCKS_shift = scan_clk

$(HANDOFF)/rxdfe_%.sdc: $(FINAL_DB) $(FLOW_DIR)/constraints/rxdfe_%.sdc $(HANDOFF)/rxdfe.v \
                        $(HANDOFF)/rxdfe_slow.spef $(HANDOFF)/rxdfe_fast.spef $(SLOW_LIB_FILES) $(FAST_LIB_FILES) \
                        $(SUMS)/scripts+handoff_sdc.tcl.md5 $(SUMS)/scripts+handoff_sdc_check.tcl.md5
	$(HANDOFF_SESSION) OUTPUT=$@.new SDC_FILE=$(FLOW_DIR)/constraints/rxdfe_$*.sdc \
	  SLOW_SPEF=$(HANDOFF)/rxdfe_slow.spef FAST_SPEF=$(HANDOFF)/rxdfe_fast.spef \
	  $(OPENROAD) $(FLOW_DIR)/scripts/handoff_sdc.tcl 2>&1 | tee $(BUILD)/logs/handoff_sdc_$*.log
	set -o pipefail; NETLIST=$(HANDOFF)/rxdfe.v SDC_FILE=$@.new CLOCKS="$(SDC_CLOCKS_$*)" \
	  sta -no_init -exit -threads $(THREADS) $(FLOW_DIR)/scripts/handoff_sdc_check.tcl 2>&1 \
	  | tee $(BUILD)/logs/handoff_sdc_check_$*.log
	@if sed -n '/^handoff: reading/,$$p' $(BUILD)/logs/handoff_sdc_check_$*.log | grep -i -E "^(warning|error)"; then \
	  echo "handoff: $(@F) does not read cleanly on the ports of rxdfe"; rm -f $@.new; exit 1; \
	fi
	mv $@.new $@

# The timing models are written from a copy of the functional SDC without its driving cell,
# because write_timing_model would add the clock port's driver into every arc.
$(HANDOFF_WORK)/rxdfe_func_model.sdc: $(FLOW_DIR)/constraints/rxdfe_func.sdc
	@mkdir -p $(@D)
	@if grep -E '^\s*set_driving_cell.*\\$$' $<; then echo "handoff: continued set_driving_cell in $<"; exit 1; fi
	grep -v -E '^\s*set_driving_cell' $< > $@.tmp
	@if grep -n set_driving_cell $@.tmp; then echo "handoff: set_driving_cell left in $@"; rm $@.tmp; exit 1; fi
	mv $@.tmp $@

# Extract and model each corner in a session of its own, with only that corner's views.
define handoff_corner
$(HANDOFF)/rxdfe_$(1).spef: $(FINAL_DB) $(RCX_RULES) $(SUMS)/scripts+handoff_spef.tcl.md5
	$$(HANDOFF_SESSION) CORNER=$(1) RCX_RULES=$(RCX_RULES) $$(OPENROAD) $(FLOW_DIR)/scripts/handoff_spef.tcl 2>&1 \
	  | tee $(BUILD)/logs/handoff_spef_$(1).log

$(HANDOFF)/rxdfe_$(1).lib: $(FINAL_DB) $(HANDOFF)/rxdfe_$(1).spef $(HANDOFF_WORK)/rxdfe_func_model.sdc $(2) \
                          $(SUMS)/scripts+handoff_lib.tcl.md5
	$$(HANDOFF_SESSION) CORNER=$(1) CORNER_LIB_FILES="$(2)" SPEF=$(HANDOFF)/rxdfe_$(1).spef \
	  MODEL_SDC=$(HANDOFF_WORK)/rxdfe_func_model.sdc $$(OPENROAD) $(FLOW_DIR)/scripts/handoff_lib.tcl 2>&1 \
	  | tee $(BUILD)/logs/handoff_lib_$(1).log
endef
$(eval $(call handoff_corner,slow,$(SLOW_LIB_FILES)))
$(eval $(call handoff_corner,fast,$(FAST_LIB_FILES)))

# Read every view back with the tool that the chip uses: KLayout for the layout, OpenROAD
# for the abstract, the pin table and the models, and OpenSTA for a chip top that holds the
# block's model. Each model's port figures are compared with the routed block's at the same
# corner. The logs go to logs/handoff_check_*.log.
TECH_LEF ?= $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
STRAP_PITCH ?= 60.0
TIMING_TOLERANCE ?= 0.010
TOP_CASE = $(REPO_DIR)/tests/cases/handoff_top
HANDOFF_VIEWS = $(HANDOFF)/rxdfe.gds $(HANDOFF)/rxdfe.lef $(HANDOFF)/rxdfe_pins.csv $(HANDOFF)/rxdfe.v \
                $(HANDOFF)/rxdfe_slow.lib $(HANDOFF)/rxdfe_fast.lib $(HANDOFF)/rxdfe_func.sdc
CHECK_LOG = set -o pipefail; mkdir -p $(BUILD)/logs $(HANDOFF_WORK);

.PHONY: handoff-check handoff-check-gds handoff-check-views handoff-check-top handoff-check-slow handoff-check-fast

handoff-check: handoff-check-gds handoff-check-views handoff-check-top handoff-check-slow handoff-check-fast
	@echo "handoff-check: passed"

handoff-check-gds: $(HANDOFF)/rxdfe.gds $(HANDOFF)/rxdfe.lef
	$(CHECK_LOG) klayout -zz -rd gds=$(HANDOFF)/rxdfe.gds -rd lef=$(HANDOFF)/rxdfe.lef -rd macro_lefs="$(ADDITIONAL_LEFS)" \
	  -r $(FLOW_DIR)/scripts/handoff_gds.py 2>&1 | tee $(BUILD)/logs/handoff_check_gds.log

handoff-check-views: $(HANDOFF_VIEWS)
	$(CHECK_LOG) TECH_LEF=$(TECH_LEF) LEF=$(HANDOFF)/rxdfe.lef PIN_TABLE=$(HANDOFF)/rxdfe_pins.csv \
	  MODELS="$(HANDOFF)/rxdfe_slow.lib $(HANDOFF)/rxdfe_fast.lib" DIE_WIDTH=$(DIE_WIDTH) DIE_HEIGHT=$(DIE_HEIGHT) \
	  STRAP_PITCH=$(STRAP_PITCH) openroad -no_init -exit -threads $(THREADS) $(FLOW_DIR)/scripts/handoff_readback.tcl 2>&1 \
	  | tee $(BUILD)/logs/handoff_check_views.log

# The top in tests/cases must be what its generator makes from this pin table.
handoff-check-top: $(HANDOFF_VIEWS)
	$(CHECK_LOG) $(PYTHON) $(TOP_CASE).py $(HANDOFF)/rxdfe_pins.csv $(HANDOFF_WORK)
	diff $(TOP_CASE).v $(HANDOFF_WORK)/handoff_top.v
	diff $(TOP_CASE).sdc $(HANDOFF_WORK)/handoff_top.sdc
	$(CHECK_LOG) for corner in slow fast; do \
	  NETLIST=$(TOP_CASE).v LIB_FILES=$(HANDOFF)/rxdfe_$$corner.lib TOP_SDC=$(TOP_CASE).sdc \
	    sta -no_init -exit -threads $(THREADS) $(FLOW_DIR)/scripts/handoff_chip.tcl 2>&1 \
	    | tee $(BUILD)/logs/handoff_check_top_$$corner.log || exit 1; \
	done

define handoff_check_corner
handoff-check-$(1): $$(HANDOFF_VIEWS) $(HANDOFF)/rxdfe_$(1).spef
	$$(CHECK_LOG) DESIGN=block TOP=rxdfe NETLIST=$(HANDOFF)/rxdfe.v SPEF=$(HANDOFF)/rxdfe_$(1).spef \
	  LIB_FILES="$(2)" SDC_FILE=$(HANDOFF)/rxdfe_func.sdc FIGURES=$(HANDOFF_WORK)/timing_block_$(1).csv \
	  sta -no_init -exit -threads $$(THREADS) $(FLOW_DIR)/scripts/handoff_timing.tcl 2>&1 \
	  | tee $(BUILD)/logs/handoff_check_block_$(1).log
	$$(CHECK_LOG) DESIGN=top TOP=chip NETLIST=$(TOP_CASE).v LIB_FILES=$(HANDOFF)/rxdfe_$(1).lib \
	  SDC_FILE=$(HANDOFF)/rxdfe_func.sdc FIGURES=$(HANDOFF_WORK)/timing_model_$(1).csv \
	  COMPARE=$(HANDOFF_WORK)/timing_block_$(1).csv TOLERANCE=$(TIMING_TOLERANCE) \
	  sta -no_init -exit -threads $$(THREADS) $(FLOW_DIR)/scripts/handoff_timing.tcl 2>&1 \
	  | tee $(BUILD)/logs/handoff_check_model_$(1).log
endef
$(eval $(call handoff_check_corner,slow,$(SLOW_LIB_FILES)))
$(eval $(call handoff_check_corner,fast,$(FAST_LIB_FILES)))

# scan shift through every chain of the final netlist
scan-shift: $(HANDOFF)/rxdfe.v $(CHAINS)
	bash $(REPO_DIR)/scripts/scan_shift_sim.sh -n $(HANDOFF)/rxdfe.v -c $(CHAINS) -w $(BUILD)/scan_shift_final

# no control output unknown after each reset, four-state simulation of the final netlist
xcheck-netlist: $(HANDOFF)/rxdfe.v
	bash $(REPO_DIR)/scripts/xcheck_sim.sh -o netlist -n $(HANDOFF)/rxdfe.v -w $(BUILD)/xcheck_final
