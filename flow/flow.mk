# Flow rules for candytuft_mf, included by the top Makefile

THREADS ?= 8
PYTHON ?= python3
FLOW_BUILD := build/candytuft_mf
OPENROAD_RUN = mkdir -p $(FLOW_BUILD)/logs && BUILD_DIR=$(FLOW_BUILD) QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(THREADS) -exit

.PHONY: synth floorplan pdn place cts route eco final layout flow-checks check-floorplan flow-ci flow-tools

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_1_floorplan.odb
pdn: $(FLOW_BUILD)/2_2_pdn.odb
place: $(FLOW_BUILD)/3_place.odb
cts: $(FLOW_BUILD)/4_cts.odb
route: $(FLOW_BUILD)/5_route.odb
eco: $(FLOW_BUILD)/5_2_eco.odb
final: $(FLOW_BUILD)/6_final.gds
layout: final
flow-checks: $(FLOW_BUILD)/reports/3_place_checks.ok
flow-ci: flow-checks check-floorplan

flow-tools:
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	@command -v openroad > /dev/null || { echo "openroad not found"; exit 1; }

# Stages rerun when the content of their inputs changes, not their dates.
# Each stage depends on a stamp that holds the hashes of its inputs, and the
# stamp is rewritten only when a hash differs.
STAGE_COMMON := flow/scripts/common.tcl flow/scripts/settings.tcl flow/constraints/candytuft_mf_func.sdc
SYNTH_INPUTS := $(sort $(wildcard rtl/*.sv)) flow/config.mk flow/scripts/synth_keep_units.tcl flow/constraints/candytuft_mf_func.sdc
FLOORPLAN_INPUTS := $(FLOW_BUILD)/1_synth.v flow/scripts/floorplan.tcl $(STAGE_COMMON)
PDN_INPUTS := $(FLOW_BUILD)/2_1_floorplan.odb flow/scripts/pdn.tcl $(STAGE_COMMON)
PLACE_INPUTS := $(FLOW_BUILD)/2_2_pdn.odb flow/scripts/place.tcl flow/scripts/spares.tcl flow/scripts/scan_chains.tcl $(STAGE_COMMON)
CTS_INPUTS := $(FLOW_BUILD)/3_place.odb flow/scripts/cts.tcl flow/scripts/clock_tree.tcl flow/scripts/coarse_gates.tcl $(STAGE_COMMON)
ROUTE_INPUTS := $(FLOW_BUILD)/4_cts.odb flow/scripts/route.tcl flow/scripts/clock_tree.tcl $(STAGE_COMMON)
ECO_INPUTS := $(FLOW_BUILD)/5_route.odb flow/scripts/eco.tcl flow/scripts/clock_tree.tcl flow/scripts/extract.tcl $(STAGE_COMMON)
FINAL_INPUTS := $(FLOW_BUILD)/5_2_eco.odb flow/scripts/final.tcl flow/scripts/clock_tree.tcl flow/scripts/coarse_gates.tcl flow/scripts/stream_gds.py $(STAGE_COMMON)
CHECK_INPUTS := $(FLOW_BUILD)/3_place.odb flow/scripts/checks.tcl flow/scripts/check_shift.tcl flow/constraints/candytuft_mf_shift.sdc $(STAGE_COMMON)

$(FLOW_BUILD)/stamps/synth.sha: STAGE_INPUTS = $(SYNTH_INPUTS)
$(FLOW_BUILD)/stamps/floorplan.sha: STAGE_INPUTS = $(FLOORPLAN_INPUTS)
$(FLOW_BUILD)/stamps/pdn.sha: STAGE_INPUTS = $(PDN_INPUTS)
$(FLOW_BUILD)/stamps/place.sha: STAGE_INPUTS = $(PLACE_INPUTS)
$(FLOW_BUILD)/stamps/cts.sha: STAGE_INPUTS = $(CTS_INPUTS)
$(FLOW_BUILD)/stamps/route.sha: STAGE_INPUTS = $(ROUTE_INPUTS)
$(FLOW_BUILD)/stamps/eco.sha: STAGE_INPUTS = $(ECO_INPUTS)
$(FLOW_BUILD)/stamps/final.sha: STAGE_INPUTS = $(FINAL_INPUTS)
$(FLOW_BUILD)/stamps/checks.sha: STAGE_INPUTS = $(CHECK_INPUTS)

$(FLOW_BUILD)/stamps/floorplan.sha: $(FLOW_BUILD)/1_synth.v
$(FLOW_BUILD)/stamps/pdn.sha: $(FLOW_BUILD)/2_1_floorplan.odb
$(FLOW_BUILD)/stamps/place.sha: $(FLOW_BUILD)/2_2_pdn.odb
$(FLOW_BUILD)/stamps/cts.sha: $(FLOW_BUILD)/3_place.odb
$(FLOW_BUILD)/stamps/route.sha: $(FLOW_BUILD)/4_cts.odb
$(FLOW_BUILD)/stamps/eco.sha: $(FLOW_BUILD)/5_route.odb
$(FLOW_BUILD)/stamps/final.sha: $(FLOW_BUILD)/5_2_eco.odb
$(FLOW_BUILD)/stamps/checks.sha: $(FLOW_BUILD)/3_place.odb

$(FLOW_BUILD)/stamps/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAGE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# synthesis
# ORFS keeps its own work area, which is cleared so that a changed input is
# always synthesized afresh.
ORFS_RESULTS := $(FLOW_BUILD)/orfs/results/ihp-sg13g2/candytuft_mf/base

$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/stamps/synth.sha | flow-tools
	rm -rf $(FLOW_BUILD)/orfs
	mkdir -p $(FLOW_BUILD)/logs
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	  WORK_HOME=$(FLOW_BUILD)/orfs NUM_CORES=$(THREADS) synth > $(FLOW_BUILD)/logs/1_synth.log 2>&1 \
	  || { tail -40 $(FLOW_BUILD)/logs/1_synth.log; exit 1; }
	cp $(ORFS_RESULTS)/1_synth.odb $(FLOW_BUILD)/1_synth.odb
	cp $(FLOW_BUILD)/orfs/reports/ihp-sg13g2/candytuft_mf/base/synth_stat.txt $(FLOW_BUILD)/1_synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# OpenROAD stages
$(FLOW_BUILD)/2_1_floorplan.odb: $(FLOW_BUILD)/stamps/floorplan.sha | flow-tools
	$(OPENROAD_RUN) flow/scripts/floorplan.tcl > $(FLOW_BUILD)/logs/2_1_floorplan.log 2>&1 \
	  || { tail -40 $(FLOW_BUILD)/logs/2_1_floorplan.log; exit 1; }

$(FLOW_BUILD)/2_2_pdn.odb: $(FLOW_BUILD)/stamps/pdn.sha | flow-tools
	$(OPENROAD_RUN) flow/scripts/pdn.tcl > $(FLOW_BUILD)/logs/2_2_pdn.log 2>&1 \
	  || { tail -40 $(FLOW_BUILD)/logs/2_2_pdn.log; exit 1; }

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/stamps/place.sha | flow-tools
	$(OPENROAD_RUN) flow/scripts/place.tcl > $(FLOW_BUILD)/logs/3_place.log 2>&1 \
	  || { tail -40 $(FLOW_BUILD)/logs/3_place.log; exit 1; }

$(FLOW_BUILD)/3_place.def: $(FLOW_BUILD)/3_place.odb

# back end
# Each stage's log ends with its run time and peak memory.
TIMED_OPENROAD_RUN = mkdir -p $(FLOW_BUILD)/logs && BUILD_DIR=$(FLOW_BUILD) QT_QPA_PLATFORM=offscreen \
  /usr/bin/time -f "runtime %e s, peak memory %M kB" openroad -no_init -threads $(THREADS) -exit

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/stamps/cts.sha | flow-tools
	$(TIMED_OPENROAD_RUN) flow/scripts/cts.tcl > $(FLOW_BUILD)/logs/4_cts.log 2>&1 \
	  || { rm -f $@; tail -40 $(FLOW_BUILD)/logs/4_cts.log; exit 1; }
	cat $(FLOW_BUILD)/reports/4_cts_summary.rpt

$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/stamps/route.sha | flow-tools
	$(TIMED_OPENROAD_RUN) flow/scripts/route.tcl > $(FLOW_BUILD)/logs/5_route.log 2>&1 \
	  || { rm -f $@; tail -40 $(FLOW_BUILD)/logs/5_route.log; exit 1; }

# The ECO stage writes its database before its checks and stops when one
# fails, so the database is removed then.
$(FLOW_BUILD)/5_2_eco.odb: $(FLOW_BUILD)/stamps/eco.sha | flow-tools
	$(TIMED_OPENROAD_RUN) flow/scripts/eco.tcl > $(FLOW_BUILD)/logs/5_2_eco.log 2>&1 \
	  || { rm -f $@; tail -40 $(FLOW_BUILD)/logs/5_2_eco.log; exit 1; }
	cat $(FLOW_BUILD)/reports/5_2_eco_summary.rpt

# The GDS takes the kit's own layouts of the cells and SRAMs. A few cells
# inside the SRAM layouts are empty placeholders and may stay empty.
SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
STREAM_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_LIB)/lef/$(macro).lef)
STREAM_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_LIB)/gds/$(macro).gds)

.PHONY: stream-tools
stream-tools:
	@$(PYTHON_EXE) -c "import klayout.db" 2> /dev/null || { echo "PYTHON_EXE has no klayout module"; exit 1; }

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/stamps/final.sha | flow-tools stream-tools
	rm -f $@
	$(TIMED_OPENROAD_RUN) flow/scripts/final.tcl > $(FLOW_BUILD)/logs/6_final.log 2>&1 \
	  || { tail -40 $(FLOW_BUILD)/logs/6_final.log; exit 1; }
	/usr/bin/time -f "runtime %e s, peak memory %M kB" $(PYTHON_EXE) flow/scripts/stream_gds.py \
	  --def $(FLOW_BUILD)/6_final.def --top candytuft_mf \
	  --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	  --lef $(STREAM_LEFS) --gds $(STREAM_GDS) \
	  --allow-empty 'RM_IHPSG13_\dP_BITKIT_' --out $(@:.gds=.new.gds) > $(FLOW_BUILD)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/6_gds.log; exit 1; }
	$(PYTHON_EXE) scripts/check_gds_layers.py $(@:.gds=.new.gds) >> $(FLOW_BUILD)/logs/6_gds.log 2>&1 \
	  || { tail -8 $(FLOW_BUILD)/logs/6_gds.log; exit 1; }
	mv $(@:.gds=.new.gds) $@
	cat $(FLOW_BUILD)/reports/6_final_summary.rpt

$(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.v: $(FLOW_BUILD)/6_final.gds

# checks
# The summary is written whether or not the checks pass, so success is marked
# by a file of its own.
$(FLOW_BUILD)/reports/3_place_checks.ok: $(FLOW_BUILD)/stamps/checks.sha | flow-tools
	rm -f $@
	$(OPENROAD_RUN) flow/scripts/checks.tcl > $(FLOW_BUILD)/logs/3_place_checks.log 2>&1 \
	  || { tail -40 $(FLOW_BUILD)/logs/3_place_checks.log; exit 1; }
	$(OPENROAD_RUN) flow/scripts/check_shift.tcl > $(FLOW_BUILD)/logs/3_place_shift.log 2>&1 \
	  || { tail -40 $(FLOW_BUILD)/logs/3_place_shift.log; exit 1; }
	cat $(FLOW_BUILD)/reports/3_place_summary.rpt
	touch $@

check-floorplan: $(FLOW_BUILD)/3_place.def
	$(PYTHON) scripts/check_floorplan.py --settings flow/scripts/settings.tcl --def $(FLOW_BUILD)/3_place.def

.PHONY: check-floorplan-routed
check-floorplan-routed: $(FLOW_BUILD)/6_final.def
	$(PYTHON) scripts/check_floorplan.py --settings flow/scripts/settings.tcl --def $(FLOW_BUILD)/6_final.def --routed

# The placed-design checks are run once on deliberately bad inputs, and each
# must fail with its own message.
FLOW_SELFTEST := $(FLOW_BUILD)/selftest
CHECK_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(THREADS) -exit flow/scripts/checks.tcl

.PHONY: flow-selftest
flow-selftest: $(FLOW_BUILD)/3_place.odb | flow-tools
	rm -rf $(FLOW_SELFTEST)
	mkdir -p $(FLOW_SELFTEST)/unmatched $(FLOW_SELFTEST)/unconstrained $(FLOW_SELFTEST)/damaged
	cp $(FLOW_BUILD)/3_place.odb $(FLOW_SELFTEST)/unmatched/
	cp $(FLOW_BUILD)/3_place.odb $(FLOW_SELFTEST)/unconstrained/
	SOURCE_DB=$(FLOW_BUILD)/3_place.odb BUILD_DIR=$(FLOW_SELFTEST)/damaged \
	  openroad -no_init -exit tests/cases/flow_bad/damage_layout.tcl > $(FLOW_SELFTEST)/damage.log 2>&1
	! BUILD_DIR=$(FLOW_SELFTEST)/unmatched FUNC_SDC=tests/cases/flow_bad/unmatched_port.sdc \
	  $(CHECK_RUN) > $(FLOW_SELFTEST)/unmatched.log 2>&1
	grep "FLW-0002" $(FLOW_SELFTEST)/unmatched.log
	! BUILD_DIR=$(FLOW_SELFTEST)/unconstrained FUNC_SDC=tests/cases/flow_bad/missing_output_delay.sdc \
	  $(CHECK_RUN) > $(FLOW_SELFTEST)/unconstrained.log 2>&1
	grep "FAILED: unconstrained endpoints" $(FLOW_SELFTEST)/unconstrained/reports/3_place_summary.rpt
	! BUILD_DIR=$(FLOW_SELFTEST)/damaged $(CHECK_RUN) > $(FLOW_SELFTEST)/damaged.log 2>&1
	grep "FAILED: overlap1.macro overlaps overlap0.macro" $(FLOW_SELFTEST)/damaged/reports/3_place_summary.rpt
	grep "FAILED: replica_lfm.macro is R0, MX expected" $(FLOW_SELFTEST)/damaged/reports/3_place_summary.rpt
	grep "FAILED: inverse_bank0.macro/VDDARRAY! is not on VDD" $(FLOW_SELFTEST)/damaged/reports/3_place_summary.rpt
	@echo "flow checks fail on every bad input"

# The back-end checks are run once on bad inputs: the clock-tree database
# passed off as routed, with a router report that holds one marker, a stream
# without the SRAM layouts, and a DEF with a pin that has no shape.
LAYOUT_SELFTEST := $(FLOW_SELFTEST)/layout

.PHONY: layout-selftest
layout-selftest: $(FLOW_BUILD)/6_final.gds | flow-tools stream-tools
	rm -rf $(LAYOUT_SELFTEST)
	mkdir -p $(LAYOUT_SELFTEST)/reports
	cp $(FLOW_BUILD)/4_cts.odb $(LAYOUT_SELFTEST)/5_2_eco.odb
	cp tests/cases/layout_bad/5_route_drc.rpt $(LAYOUT_SELFTEST)/reports/5_2_eco_drc.rpt
	! BUILD_DIR=$(LAYOUT_SELFTEST) QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(THREADS) -exit \
	  flow/scripts/final.tcl > $(LAYOUT_SELFTEST)/unrouted.log 2>&1
	grep "FAILED: antenna check could not run" $(LAYOUT_SELFTEST)/reports/6_final_summary.rpt
	grep "FAILED: 1 router DRC markers" $(LAYOUT_SELFTEST)/reports/6_final_summary.rpt
	grep "FAILED: .* nets without wires" $(LAYOUT_SELFTEST)/reports/6_final_summary.rpt
	! $(PYTHON_EXE) flow/scripts/stream_gds.py --def $(FLOW_BUILD)/6_final.def --top candytuft_mf \
	  --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map --lef $(STREAM_LEFS) \
	  --gds $(firstword $(STREAM_GDS)) --out $(LAYOUT_SELFTEST)/no_sram.gds > $(LAYOUT_SELFTEST)/no_sram.log 2>&1
	grep "ERROR: cell RM_IHPSG13_1P_512x64_c2_bm_bist has no layout" $(LAYOUT_SELFTEST)/no_sram.log
	! $(PYTHON_EXE) flow/scripts/stream_gds.py --def tests/cases/layout_bad/unplaced_pin.def --top candytuft_mf \
	  --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map --lef $(STREAM_LEFS) \
	  --gds $(STREAM_GDS) --out $(LAYOUT_SELFTEST)/unplaced_pin.gds > $(LAYOUT_SELFTEST)/unplaced_pin.log 2>&1
	grep "ERROR: 1 pin labels in the top cell for 2 pins in the DEF" $(LAYOUT_SELFTEST)/unplaced_pin.log
	@echo "back-end checks fail on every bad input"

# Congestion estimate, outside CI
.PHONY: congestion
congestion: $(FLOW_BUILD)/3_place.odb | flow-tools
	$(OPENROAD_RUN) flow/scripts/congestion.tcl > $(FLOW_BUILD)/logs/3_place_congestion.log 2>&1 \
	  || { tail -40 $(FLOW_BUILD)/logs/3_place_congestion.log; exit 1; }
	grep -A12 "Final congestion report" $(FLOW_BUILD)/logs/3_place_congestion.log
