# ------------------------------------------------------------------------------
# Makefile : burst_rx implementation flow
# ------------------------------------------------------------------------------

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME     ?= /opt/orfs/flow
PLATFORM_HOME ?= $(FLOW_HOME)/platforms
PLATFORM_DIR   = $(PLATFORM_HOME)/ihp-sg13g2
THREADS       ?= 8
SDC           ?= constraints/func.sdc
SHIFT_SDC      = constraints/shift.sdc

include flow/config.mk

BUILD  ?= build/flow
SYNTH   = $(BUILD)/synth
STAMPS  = $(BUILD)/stamps
LOGS    = $(BUILD)/logs
REPORTS = $(BUILD)/reports

export BUILD FLOW_HOME PLATFORM_DIR THREADS SDC SLOW_LIB_FILES FAST_LIB_FILES
export TMPDIR = /tmp
export QT_QPA_PLATFORM = offscreen

OPENROAD = openroad -no_init -exit -threads $(THREADS)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=flow/config.mk SDC_FILE=$(SDC) NUM_CORES=$(THREADS) \
       RESULTS_DIR=$(SYNTH)/results LOG_DIR=$(SYNTH)/logs \
       REPORTS_DIR=$(SYNTH)/reports OBJECTS_DIR=$(SYNTH)/objects

.PHONY: all check signoff synth floorplan macros pins scan grid global-place place scan-chains cts cts-repair route-repair global-route detail-route eco clock-eco final gds congestion ir-estimate clean-flow FORCE

all: place

# Model tests, sign-off of function, the flow to placement and its checks
check:
	bash scripts/check.sh

# The flow to GDS, the full sign-off run and the project's own layout checks
signoff:
	bash scripts/signoff.sh

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# A stamp is rewritten only when the hash of its inputs changes, so a stage is
# redone only when the content of its inputs changes, not their times.

define stamp
	@mkdir -p $(STAMPS)
	@{ echo '$(2)'; md5sum $(1); } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

COMMON = flow/common.tcl flow/config.mk
LATE   = flow/late.tcl
REPAIR = flow/late.tcl flow/repair.tcl

$(STAMPS)/synth.md5: FORCE
	$(call stamp,$(VERILOG_FILES) flow/config.mk,$(VERILOG_FILES))

$(STAMPS)/floorplan.md5: $(SYNTH)/results/1_synth.odb FORCE
	$(call stamp,$< $(COMMON) flow/floorplan.tcl)

$(STAMPS)/macros.md5: $(BUILD)/2_1_floorplan.odb FORCE
	$(call stamp,$< $(COMMON) flow/macros.tcl)

$(STAMPS)/pins.md5: $(BUILD)/2_2_macros.odb FORCE
	$(call stamp,$< $(COMMON) flow/pins.tcl)

$(STAMPS)/scan.md5: $(BUILD)/2_3_pins.odb FORCE
	$(call stamp,$< $(COMMON) flow/scan.tcl)

$(STAMPS)/grid.md5: $(BUILD)/2_4_scan.odb FORCE
	$(call stamp,$< $(COMMON) flow/grid.tcl)

$(STAMPS)/global_place.md5: $(BUILD)/2_5_grid.odb FORCE
	$(call stamp,$< $(COMMON) $(LATE) $(SDC) flow/global_place.tcl,$(SDC))

$(STAMPS)/detail_place.md5: $(BUILD)/3_1_global_place.odb FORCE
	$(call stamp,$< $(COMMON) $(LATE) $(SDC) flow/detail_place.tcl,$(SDC))

$(STAMPS)/scan_chains.md5: $(BUILD)/3_2_detail_place.odb FORCE
	$(call stamp,$< $(COMMON) $(LATE) $(SDC) flow/scan_chains.tcl,$(SDC))

$(STAMPS)/cts.md5: $(BUILD)/3_3_scan_chains.odb FORCE
	$(call stamp,$< $(COMMON) $(LATE) $(SDC) flow/cts.tcl,$(SDC))

$(STAMPS)/cts_repair.md5: $(BUILD)/4_1_cts.odb FORCE
	$(call stamp,$< $(COMMON) $(REPAIR) $(SHIFT_SDC) $(SDC) flow/cts_repair.tcl,$(SDC))

$(STAMPS)/route_repair.md5: $(BUILD)/4_2_cts_repair.odb FORCE
	$(call stamp,$< $(COMMON) $(REPAIR) $(SHIFT_SDC) $(SDC) flow/route_repair.tcl,$(SDC))

$(STAMPS)/global_route.md5: $(BUILD)/5_0_route_repair.odb FORCE
	$(call stamp,$< $(COMMON) $(REPAIR) $(SHIFT_SDC) $(SDC) flow/global_route.tcl,$(SDC))

$(STAMPS)/detail_route.md5: $(BUILD)/5_1_global_route.odb FORCE
	$(call stamp,$< $(COMMON) $(REPAIR) flow/detail_route.tcl)

$(STAMPS)/eco.md5: $(BUILD)/5_2_detail_route.odb FORCE
	$(call stamp,$< $(COMMON) $(REPAIR) $(SHIFT_SDC) $(SDC) flow/eco.tcl,$(SDC) 1)

$(STAMPS)/eco_2.md5: $(BUILD)/5_3_eco.odb FORCE
	$(call stamp,$< $(COMMON) $(REPAIR) $(SHIFT_SDC) $(SDC) flow/eco.tcl,$(SDC) 2)

$(STAMPS)/clock_eco.md5: $(BUILD)/5_4_eco.odb FORCE
	$(call stamp,$< $(COMMON) $(REPAIR) $(SHIFT_SDC) $(SDC) flow/clock_eco.tcl,$(SDC) 1)

$(STAMPS)/clock_eco_2.md5: $(BUILD)/5_5_clock_eco.odb FORCE
	$(call stamp,$< $(COMMON) $(REPAIR) $(SHIFT_SDC) $(SDC) flow/clock_eco.tcl,$(SDC) 2)

$(STAMPS)/final.md5: $(BUILD)/5_6_clock_repair.odb FORCE
	$(call stamp,$< $(COMMON) $(REPAIR) $(SHIFT_SDC) $(SDC) flow/final.tcl,$(SDC))

$(STAMPS)/congestion.md5: $(BUILD)/4_2_cts_repair.odb FORCE
	$(call stamp,$< $(COMMON) $(LATE) flow/congestion.tcl)

$(STAMPS)/ir_estimate.md5: $(BUILD)/3_2_detail_place.odb FORCE
	$(call stamp,$< $(COMMON) flow/ir_estimate.tcl)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(SYNTH)/results/1_synth.odb

# One job: the stock flow names its two synthesis outputs as separate targets
# of one recipe, so under make -j2 (make signoff) two Yosys runs went side by
# side on the same files and one read the other's half-written memory list
$(SYNTH)/results/1_synth.odb: $(STAMPS)/synth.md5
	@mkdir -p $(LOGS)
	$(ORFS) -j1 clean_synth
	/usr/bin/time -f 'synth: %e s, %M KB' $(ORFS) -j1 synth 2>&1 | tee $(LOGS)/1_synth.log

# ------------------------------------------------------------------------------
# Floorplan to placement
# ------------------------------------------------------------------------------

define run_stage
	@mkdir -p $(LOGS) $(REPORTS)
	/usr/bin/time -f '$(1): %e s, %M KB' $(OPENROAD) flow/$(1).tcl 2>&1 | tee $(LOGS)/$(1).log
endef

floorplan: $(BUILD)/2_1_floorplan.odb
macros: $(BUILD)/2_2_macros.odb
pins: $(BUILD)/2_3_pins.odb
scan: $(BUILD)/2_4_scan.odb
grid: $(BUILD)/2_5_grid.odb
global-place: $(BUILD)/3_1_global_place.odb
place: $(BUILD)/3_2_detail_place.odb
scan-chains: $(BUILD)/3_3_scan_chains.odb
cts: $(BUILD)/4_1_cts.odb
cts-repair: $(BUILD)/4_2_cts_repair.odb
route-repair: $(BUILD)/5_0_route_repair.odb
global-route: $(BUILD)/5_1_global_route.odb
detail-route: $(BUILD)/5_2_detail_route.odb
eco: $(BUILD)/5_4_eco.odb
clock-eco: $(BUILD)/5_6_clock_repair.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds
congestion: $(REPORTS)/congestion.rpt
ir-estimate: $(REPORTS)/ir.rpt

$(BUILD)/2_1_floorplan.odb: $(STAMPS)/floorplan.md5
	$(call run_stage,floorplan)

$(BUILD)/2_2_macros.odb: $(STAMPS)/macros.md5
	$(call run_stage,macros)

$(BUILD)/2_3_pins.odb: $(STAMPS)/pins.md5
	$(call run_stage,pins)

$(BUILD)/2_4_scan.odb: $(STAMPS)/scan.md5
	$(call run_stage,scan)

$(BUILD)/2_5_grid.odb: $(STAMPS)/grid.md5
	$(call run_stage,grid)

$(BUILD)/3_1_global_place.odb: $(STAMPS)/global_place.md5
	$(call run_stage,global_place)

$(BUILD)/3_2_detail_place.odb: $(STAMPS)/detail_place.md5
	$(call run_stage,detail_place)

$(BUILD)/3_3_scan_chains.odb: $(STAMPS)/scan_chains.md5
	$(call run_stage,scan_chains)

$(BUILD)/4_1_cts.odb: $(STAMPS)/cts.md5
	$(call run_stage,cts)

$(BUILD)/4_2_cts_repair.odb: $(STAMPS)/cts_repair.md5
	$(call run_stage,cts_repair)

$(BUILD)/5_0_route_repair.odb: $(STAMPS)/route_repair.md5
	$(call run_stage,route_repair)

$(BUILD)/5_1_global_route.odb: $(STAMPS)/global_route.md5
	$(call run_stage,global_route)

$(BUILD)/5_2_detail_route.odb: $(STAMPS)/detail_route.md5
	$(call run_stage,detail_route)

$(BUILD)/5_3_eco.odb: $(STAMPS)/eco.md5
	@mkdir -p $(LOGS) $(REPORTS)
	ECO_ROUND=1 /usr/bin/time -f 'eco 1: %e s, %M KB' $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/eco_1.log

$(BUILD)/5_4_eco.odb: $(STAMPS)/eco_2.md5
	@mkdir -p $(LOGS) $(REPORTS)
	ECO_ROUND=2 /usr/bin/time -f 'eco 2: %e s, %M KB' $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/eco_2.log

$(BUILD)/5_5_clock_eco.odb: $(STAMPS)/clock_eco.md5
	@mkdir -p $(LOGS) $(REPORTS)
	CLOCK_ECO_PASS=1 /usr/bin/time -f 'clock eco 1: %e s, %M KB' $(OPENROAD) flow/clock_eco.tcl 2>&1 | tee $(LOGS)/clock_eco_1.log

$(BUILD)/5_6_clock_repair.odb: $(STAMPS)/clock_eco_2.md5
	@mkdir -p $(LOGS) $(REPORTS)
	CLOCK_ECO_PASS=2 /usr/bin/time -f 'clock eco 2: %e s, %M KB' $(OPENROAD) flow/clock_eco.tcl 2>&1 | tee $(LOGS)/clock_eco_2.log

$(BUILD)/6_final.odb: $(STAMPS)/final.md5
	$(call run_stage,final)

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

# KLayout finds the LEFs relative to the DEF's folder, so the technology file
# is written for the build folder
SRAM_GDS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)
GDS_IN   = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_GDS)

$(BUILD)/klayout.lyt: flow/config.mk
	/opt/eda/bin/python $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/sg13g2.lyt --output $@ \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS) \
	  --reference-dir $(BUILD) --map-files $(PLATFORM_DIR)/sg13g2.map

# The SRAM LEFs also define bit-cell kit macros that have no GDS of their own
# and are never placed.
$(BUILD)/6_final.gds: export GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb $(BUILD)/klayout.lyt
	/usr/bin/time -f 'gds: %e s, %M KB' klayout -zz -rd design_name=burst_rx \
	  -rd in_def=$(BUILD)/6_final.def -rd in_files="$(GDS_IN)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/gds.log

$(REPORTS)/congestion.rpt: $(STAMPS)/congestion.md5
	$(call run_stage,congestion)

$(REPORTS)/ir.rpt: $(STAMPS)/ir_estimate.md5
	$(call run_stage,ir_estimate)

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/stamps $(BUILD)/logs $(BUILD)/reports $(BUILD)/*.odb

FORCE:

# ------------------------------------------------------------------------------
# Integration notes
# ------------------------------------------------------------------------------

# Layout tables of doc/integration.rst, from the final database and the
# sign-off run on it. RUN_NAME names the run in the tables.
FINAL_ODB      ?= $(BUILD)/6_final.odb
SIGNOFF_REPORT ?= build/signoff/burst_rx
RUN_NAME       ?=

.PHONY: integration-notes integration-notes-faults

integration-notes:
	@mkdir -p $(LOGS)
	ODB=$(FINAL_ODB) SIGNOFF=$(SIGNOFF_REPORT) RUN_NAME="$(RUN_NAME)" \
	  $(OPENROAD) scripts/integration_tables.tcl 2>&1 | tee $(LOGS)/integration_notes.log

integration-notes-faults:
	ODB=$(FINAL_ODB) SIGNOFF=$(SIGNOFF_REPORT) bash tests/cases/integration_tables_faults.sh

# ------------------------------------------------------------------------------
# Four copies under the chip grid
# ------------------------------------------------------------------------------

# The abstract in a test floorplan of four copies under the chip's TopMetal2
# grid, then the same test on its planted bad inputs
PYTHON_EXE      ?= /opt/eda/bin/python3
FOUR_COPIES_LEF ?= $(BUILD)/views/burst_rx.lef

.PHONY: four-copies
four-copies:
	$(PYTHON_EXE) scripts/four_copies.py --lef $(FOUR_COPIES_LEF)
	PYTHON_EXE=$(PYTHON_EXE) python3 tests/cases/four_copies_faults.py $(FOUR_COPIES_LEF)

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# The views follow the content of the final database and GDS only, so they
# never start a flow stage again. Liberty models and SDCs get one OpenROAD
# session each.
VIEWS         = $(BUILD)/views
VIEW_CORNERS  = slow typ fast
VIEW_MODES    = func shift
TYP_LIB_FILES = $(STDCELL_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
                $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_typ_1p20V_25C.lib)

export TYP_LIB_FILES

VIEWS_LAYOUT = $(VIEWS)/burst_rx.v $(VIEWS)/burst_rx.pg.v $(VIEWS)/burst_rx.lef \
               $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/burst_rx_$(corner).spef)
VIEWS_ALL    = $(VIEWS)/burst_rx.gds $(VIEWS_LAYOUT) \
               $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/burst_rx_$(corner).lib) \
               $(foreach mode,$(VIEW_MODES),$(VIEWS)/burst_rx_$(mode).sdc)

.PHONY: views check-views

views: $(VIEWS_ALL)

$(STAMPS)/views_gds.md5: FORCE
	$(call stamp,$(BUILD)/6_final.gds)

$(STAMPS)/views_layout.md5: FORCE
	$(call stamp,$(BUILD)/6_final.odb $(COMMON) flow/views.tcl)

$(STAMPS)/views_model.md5: FORCE
	$(call stamp,$(BUILD)/6_final.odb $(COMMON) constraints/func.sdc flow/timing_model.tcl)

$(STAMPS)/views_sdc.md5: FORCE
	$(call stamp,$(BUILD)/6_final.odb $(COMMON) constraints/func.sdc constraints/shift.sdc flow/mode_sdc.tcl)

$(VIEWS)/burst_rx.gds: $(STAMPS)/views_gds.md5
	@mkdir -p $(VIEWS)
	cp $(BUILD)/6_final.gds $@

$(VIEWS_LAYOUT) &: $(STAMPS)/views_layout.md5
	$(call run_stage,views)

$(VIEWS)/burst_rx_%.lib: $(VIEWS)/burst_rx_%.spef $(STAMPS)/views_model.md5
	@mkdir -p $(LOGS)
	CORNER=$* /usr/bin/time -f 'timing model $*: %e s, %M KB' \
	  $(OPENROAD) flow/timing_model.tcl 2>&1 | tee $(LOGS)/timing_model_$*.log

$(VIEWS)/burst_rx_%.sdc: $(VIEWS)/burst_rx_slow.spef $(VIEWS)/burst_rx_fast.spef $(STAMPS)/views_sdc.md5
	@mkdir -p $(LOGS)
	MODE=$* /usr/bin/time -f 'constraints $*: %e s, %M KB' \
	  $(OPENROAD) flow/mode_sdc.tcl 2>&1 | tee $(LOGS)/mode_sdc_$*.log

# Each Liberty model against the layout's own port timing at its corner.
# MODELS names another folder of models, such as a damaged one.
MODELS     ?= $(VIEWS)
CHECK_LOGS ?= $(LOGS)

check-views:
	@mkdir -p $(CHECK_LOGS)
	@failed=0; \
	for corner in $(VIEW_CORNERS); do \
	  CORNER=$$corner MODEL=$(MODELS)/burst_rx_$$corner.lib SPEF=$(VIEWS)/burst_rx_$$corner.spef \
	    $(OPENROAD) scripts/check_views.tcl > $(CHECK_LOGS)/check_views_$$corner.log 2>&1 || failed=1; \
	  grep -E '^(ERROR|Error|MODEL|  )' $(CHECK_LOGS)/check_views_$$corner.log; \
	done; \
	exit $$failed
