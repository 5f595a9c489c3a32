# rxdfe flow targets, through global placement

include $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))/config.mk

THREADS ?= 8
DIE_WIDTH ?= 2569.56
DIE_HEIGHT ?= 1982.88
PLACE_DENSITY ?= 0.42
PLACE_TIMING_DRIVEN ?= 0
ROUTE_ITERATIONS ?= 40

SYNTH_DB = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/1_synth.odb
STAGES = floorplan macros pins taps pdn scan trunk lanes place
DB = $(BUILD)/db
SUMS = $(BUILD)/sums
REPORTS = $(BUILD)/reports

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
       BUILD=$(BUILD) TAPS=$(TAPS) NUM_CORES=$(THREADS)

# Each stage runs in its own session and reads its settings from the environment.
OPENROAD = BUILD=$(BUILD) FLOW_DIR=$(FLOW_DIR) SYNTH_DB=$(SYNTH_DB) \
           DIE_WIDTH=$(DIE_WIDTH) DIE_HEIGHT=$(DIE_HEIGHT) PLACE_DENSITY=$(PLACE_DENSITY) \
           PLACE_TIMING_DRIVEN=$(PLACE_TIMING_DRIVEN) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) \
           FINAL_INPUT=$(FINAL_INPUT) ANTENNA_INPUT=$(ANTENNA_INPUT) BALANCE_LIMIT=$(BALANCE_LIMIT) \
           openroad -no_init -exit -threads $(THREADS)
FUNC_SDC = $(FLOW_DIR)/constraints/rxdfe_func.sdc
SHIFT_SDC = $(FLOW_DIR)/constraints/rxdfe_shift.sdc

.PHONY: synth floorplan place place-check place-report stitch cts grt route balance antenna eco final gds layout-picture unit-picture FORCE

# SRAM views without the pin slew limit and with antenna gate areas
$(MACRO_VIEWS)/%.lef $(MACRO_VIEWS)/%_TT_1p8V_25C.lib: $(FLOW_DIR)/scripts/macro_views.tcl
	tclsh $< $(MACRO_VIEWS) $*

# synthesis, then the cell count
synth: $(SYNTH_DB)

$(SYNTH_DB): $(VERILOG_FILES) $(FLOW_DIR)/config.mk $(FUNC_SDC) $(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS)
	@mkdir -p $(REPORTS) $(BUILD)/logs $(BUILD)/synth
	@start=$$(date +%s); $(ORFS) synth; status=$$?; \
	echo "synth: $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/logs/times.txt; test $$status -eq 0
	cp $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/1_2_yosys.v $(BUILD)/synth/rxdfe.v
	$(OPENROAD) $(FLOW_DIR)/scripts/count.tcl | tee $(REPORTS)/cells.txt
	@touch $@

# Keep a checksum of each script and constraint file, rewritten only when the content
# changes, so that the stages depend on what the files say rather than when they were saved.
$(SUMS)/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(FLOW_DIR)/$(subst +,/,$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

COMMON_SUMS = $(SUMS)/scripts+open.tcl.md5 $(SUMS)/constraints+rxdfe_func.sdc.md5

# Stage N reads stage N-1's database and writes its own, so that a change to one script
# reruns that stage and those after it. Each stage's run time goes to logs/times.txt.
define stage
$(DB)/$(2).odb: $(3) $(SUMS)/scripts+$(1).tcl.md5 $(COMMON_SUMS)
	@mkdir -p $(DB) $(BUILD)/logs
	@start=$$$$(date +%s); \
	SDC_FILE=$(FUNC_SDC) $$(OPENROAD) $(FLOW_DIR)/scripts/$(1).tcl 2>&1 | tee $(BUILD)/logs/$(2).log; \
	status=$$$${PIPESTATUS[0]}; \
	echo "$(2): $$$$(( $$$$(date +%s) - start )) s" | tee -a $(BUILD)/logs/times.txt; \
	test $$$$status -eq 0
endef
SHELL = /bin/bash

$(eval $(call stage,floorplan,2_1_floorplan,$(SYNTH_DB)))
$(eval $(call stage,macros,2_2_macros,$(DB)/2_1_floorplan.odb))
$(eval $(call stage,pins,2_3_pins,$(DB)/2_2_macros.odb))
$(eval $(call stage,taps,2_4_taps,$(DB)/2_3_pins.odb))
$(eval $(call stage,pdn,2_5_pdn,$(DB)/2_4_taps.odb))
$(eval $(call stage,scan,2_6_scan,$(DB)/2_5_pdn.odb))
$(eval $(call stage,trunk,2_7_trunk,$(DB)/2_6_scan.odb))
$(eval $(call stage,lanes,2_8_lanes,$(DB)/2_7_trunk.odb))
$(eval $(call stage,place,3_place,$(DB)/2_8_lanes.odb))
$(eval $(call stage,scan_stitch,3_1_stitch,$(DB)/3_place.odb))
$(eval $(call stage,cts,4_cts,$(DB)/3_1_stitch.odb))
$(DB)/4_cts.odb: $(SUMS)/scripts+clock_gates.tcl.md5

# Shift mode's hold repair runs in a session of its own with the shift constraints.
$(DB)/4_1_shift.odb: $(DB)/4_cts.odb $(SUMS)/scripts+shift_hold.tcl.md5 $(SUMS)/constraints+rxdfe_shift.sdc.md5 $(SUMS)/scripts+open.tcl.md5
	@mkdir -p $(DB) $(BUILD)/logs
	@start=$$(date +%s); \
	SDC_FILE=$(SHIFT_SDC) $(OPENROAD) $(FLOW_DIR)/scripts/shift_hold.tcl 2>&1 | tee $(BUILD)/logs/4_1_shift.log; \
	status=$${PIPESTATUS[0]}; \
	echo "4_1_shift: $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/logs/times.txt; \
	test $$status -eq 0
$(eval $(call stage,grt,5_1_grt,$(DB)/4_1_shift.odb))
$(eval $(call stage,route,5_2_route,$(DB)/5_1_grt.odb))
# The clock balance and the ECO read the route's parasitics at each corner, extracted in
# sessions of their own with the kit's rules for that corner.
ROUTED_SPEF = $(BUILD)/eco/routed_slow.spef $(BUILD)/eco/routed_fast.spef
$(BUILD)/eco/routed_%.spef: $(DB)/5_2_route.odb $(SUMS)/scripts+extract.tcl.md5 $(SUMS)/scripts+rc.tcl.md5 $(COMMON_SUMS)
	@mkdir -p $(@D) $(BUILD)/logs
	SDC_FILE=$(FUNC_SDC) EXTRACT_CORNER=$* $(OPENROAD) $(FLOW_DIR)/scripts/extract.tcl 2>&1 | tee $(BUILD)/logs/5_2_2_extract_$*.log; \
	test $${PIPESTATUS[0]} -eq 0
# The core clock's early register groups get a buffer on the routed database, the few pins
# over a slew or capacitance limit are repaired and setup is repaired by sizing; only the
# changed nets are routed.
BALANCE_LIMIT ?= 0.56
$(eval $(call stage,balance,5_3_balance,$(DB)/5_2_route.odb))
$(DB)/5_3_balance.odb: $(ROUTED_SPEF) $(SUMS)/scripts+reroute.tcl.md5 $(SUMS)/scripts+rc.tcl.md5
# Diodes for what the route and the clock balance leave over the antenna ratio, routed on
# the drawn wires of every other net.
ANTENNA_INPUT = 5_3_balance
$(eval $(call stage,antenna,5_4_antenna,$(DB)/$(ANTENNA_INPUT).odb))
$(DB)/5_4_antenna.odb: $(SUMS)/scripts+reroute.tcl.md5
# The ECO reads the antenna stage's route extracted at each corner, in sessions of their own,
# sizes the clock muxes, adds repeaters and delays early transmit groups where the route
# leaves a clock figure over its limit, and repairs the last setup and hold misses; only the
# changed nets are routed again.
ANTENNA_SPEF = $(BUILD)/eco/antenna_slow.spef $(BUILD)/eco/antenna_fast.spef
$(BUILD)/eco/antenna_%.spef: $(DB)/5_4_antenna.odb $(SUMS)/scripts+extract_antenna.tcl.md5 $(SUMS)/scripts+rc.tcl.md5 $(COMMON_SUMS)
	@mkdir -p $(@D) $(BUILD)/logs
	SDC_FILE=$(FUNC_SDC) EXTRACT_CORNER=$* $(OPENROAD) $(FLOW_DIR)/scripts/extract_antenna.tcl 2>&1 | tee $(BUILD)/logs/5_4_2_extract_$*.log; \
	test $${PIPESTATUS[0]} -eq 0
$(eval $(call stage,eco,5_5_eco,$(DB)/5_4_antenna.odb))
$(DB)/5_5_eco.odb: $(ANTENNA_SPEF) $(SUMS)/scripts+clock_split.tcl.md5 $(SUMS)/scripts+reroute.tcl.md5 $(SUMS)/scripts+rc.tcl.md5
FINAL_INPUT = 5_5_eco
$(eval $(call stage,final,6_final,$(DB)/$(FINAL_INPUT).odb))

floorplan: $(DB)/2_8_lanes.odb
stitch: $(DB)/3_1_stitch.odb
cts: $(DB)/4_cts.odb
grt: $(DB)/5_1_grt.odb
route: $(DB)/5_2_route.odb
balance: $(DB)/5_3_balance.odb
antenna: $(DB)/5_4_antenna.odb
eco: $(DB)/5_5_eco.odb
final: $(BUILD)/final/rxdfe.odb
gds: $(BUILD)/final/rxdfe.gds

# the final database and its DEF are written by the last stage
$(BUILD)/final/rxdfe.odb $(BUILD)/final/rxdfe.def: $(DB)/6_final.odb
	test -s $@

# Stream the GDS from the final DEF with the kit's cell and SRAM layouts. KLayout finds the
# LEFs relative to the DEF's folder, so the technology file is made for that folder.
KLAYOUT_DIR = $(BUILD)/klayout
$(BUILD)/final/rxdfe.gds: $(BUILD)/final/rxdfe.def $(ADDITIONAL_LEFS)
	@mkdir -p $(KLAYOUT_DIR)
	cp $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(KLAYOUT_DIR)/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sky130hd.lyt \
	  --output $(KLAYOUT_DIR)/klayout.lyt \
	  --lef-files $(KLAYOUT_DIR)/klayout_tech.lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(abspath $(ADDITIONAL_LEFS)) \
	  --reference-dir $(abspath $(BUILD)/final)
	klayout -zz -rd design_name=rxdfe -rd in_def=$(BUILD)/final/rxdfe.def \
	  -rd in_files="$(wildcard $(PLATFORM_DIR)/gds/*.gds) $(ADDITIONAL_GDS)" -rd seal_file="" \
	  -rd out_file=$(BUILD)/final/rxdfe.tmp.gds -rd tech_file=$(KLAYOUT_DIR)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/logs/gds.log; \
	  test $${PIPESTATUS[0]} -eq 0
	if grep -i "warn.*not found\|error" $(BUILD)/logs/gds.log; then echo "gds: streaming reported a problem"; rm -f $(BUILD)/final/rxdfe.tmp.gds; exit 1; fi
	mv $(BUILD)/final/rxdfe.tmp.gds $@

# a picture of the routed layout
layout-picture: $(REPORTS)/layout.png

$(REPORTS)/layout.png: $(BUILD)/final/rxdfe.gds $(FLOW_DIR)/scripts/layout_picture.py
	@mkdir -p $(REPORTS)
	klayout -zz -r $(FLOW_DIR)/scripts/layout_picture.py -rd gds=$< -rd png=$@

# a picture of the standard cells by unit, on the final database unless UNIT_PICTURE_DB
# names another
UNIT_PICTURE_DB ?= $(DB)/6_final.odb
unit-picture: $(REPORTS)/units.png

$(REPORTS)/units.png: $(UNIT_PICTURE_DB) $(SUMS)/scripts+unit_picture.tcl.md5 $(SUMS)/scripts+unit_picture.py.md5
	@mkdir -p $(REPORTS)
	UNIT_PICTURE_DB=$< $(OPENROAD) $(FLOW_DIR)/scripts/unit_picture.tcl
	klayout -zz -r $(FLOW_DIR)/scripts/unit_picture.py -rd boxes=$(REPORTS)/units.txt -rd png=$@
	rm -f $(REPORTS)/units.txt

place: $(BUILD)/place/rxdfe.odb $(REPORTS)/place_timing_func.rpt $(REPORTS)/place.png

# the placed database under the name that the top-level targets read
$(BUILD)/place/rxdfe.odb: $(DB)/3_place.odb
	@mkdir -p $(@D)
	cp $< $@

# slow-corner timing of each mode, and a picture of the placement
$(REPORTS)/place_timing_%.rpt: $(DB)/3_place.odb $(SUMS)/scripts+report.tcl.md5 $(SUMS)/constraints+rxdfe_%.sdc.md5
	@mkdir -p $(REPORTS)
	SDC_FILE=$(FLOW_DIR)/constraints/rxdfe_$*.sdc REPORT_CORNER=slow $(OPENROAD) $(FLOW_DIR)/scripts/report.tcl > $@.tmp 2>&1
	mv $@.tmp $@
	grep "^report:" $@

place-report: $(REPORTS)/place_timing_func.rpt $(REPORTS)/place_timing_shift.rpt

$(REPORTS)/place.png: $(DB)/3_place.odb $(SUMS)/scripts+picture.tcl.md5 $(SUMS)/scripts+picture.py.md5
	@mkdir -p $(REPORTS)
	$(OPENROAD) $(FLOW_DIR)/scripts/picture.tcl
	klayout -zz -r $(FLOW_DIR)/scripts/picture.py -rd def=$(REPORTS)/place.def \
	  -rd lefs="$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(abspath $(ADDITIONAL_LEFS))" \
	  -rd png=$@
	rm -f $(REPORTS)/place.def

# Fail on an unconstrained endpoint, a constraint that matches nothing, an illegal macro
# or a loose supply pin, in both modes.
place-check: $(DB)/3_place.odb
	@mkdir -p $(BUILD)/logs
	for sdc in $(FUNC_SDC) $(SHIFT_SDC); do \
	  SDC_FILE=$$sdc $(OPENROAD) $(FLOW_DIR)/scripts/place_check.tcl 2>&1 | tee $(BUILD)/logs/place_check_$$(basename $$sdc .sdc).log; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	  if grep -E "WARNING STA-[0-9]+.*(not found|no .* matched)" $(BUILD)/logs/place_check_$$(basename $$sdc .sdc).log; then \
	    echo "place-check: $$sdc names objects that do not exist"; exit 1; \
	  fi; \
	done
	@echo "place-check: passed"
