# Own checks for what the sign-off command does not cover
SIGNOFF_OUT ?= build/signoff/candytuft_mf

.PHONY: four-state scan-shift scan-shift-placed gds-layers grid-current power-sources check-power-sources

four-state:
	$(PYTHON) scripts/four_state_check.py

# Reads the RTL only, so it needs no flow stage.
.PHONY: coarse-gate-proof
coarse-gate-proof:
	$(PYTHON) scripts/coarse_gate_proof.py --log build/coarse_gate_proof.txt

# Output backpressure bench on the RTL and on a copy with mutant 23 applied
.PHONY: backpressure-bench
backpressure-bench:
	$(PYTHON) -m pytest -q tests/test_backpressure_bench.py

# Class 2 run of the main testbench on the RTL and on a copy whose class
# tracker never records class 2
.PHONY: class-two-bench
class-two-bench:
	$(PYTHON) -m pytest -q tests/test_class_two_bench.py

# Chains are stitched at placement, and its log gives their lengths.
scan-shift: $(FLOW_BUILD)/6_final.odb
	$(PYTHON) scripts/scan_shift_check.py --odb $< --chain-log $(FLOW_BUILD)/logs/3_place.log

scan-shift-placed: $(FLOW_BUILD)/3_place.odb
	$(PYTHON) scripts/scan_shift_check.py --odb $< --chain-log $(FLOW_BUILD)/logs/3_place.log --build build/scan_shift_placed

# Distance from every flop to the nearest spare cluster, and the spares by unit
.PHONY: spare-distance
spare-distance: $(FLOW_BUILD)/6_final.odb
	$(PYTHON) scripts/check_spares.py --odb $< --report build/spare_distance/flop_distance.txt

gds-layers: $(FLOW_BUILD)/6_final.gds
	$(PYTHON) scripts/check_gds_layers.py $<

# Reads the ir folder of a full sign-off run, so it runs after that run.
grid-current: $(FLOW_BUILD)/6_final.odb
	$(PYTHON) scripts/check_grid_current.py --ir $(SIGNOFF_OUT)/ir --odb $<

power-sources: $(FLOW_BUILD)/2_2_pdn.odb
	$(PYTHON) scripts/gen_power_sources.py --odb $<

check-power-sources: $(FLOW_BUILD)/2_2_pdn.odb
	$(PYTHON) scripts/gen_power_sources.py --odb $< --check
FINAL_ODB ?= build/candytuft_mf/6_final.odb
FINAL_SPEF ?=
POWER_THREADS ?= 2
POWER_OUT ?= build/power

.PHONY: power-checks power-ratio trunk-split gated-flops multiplier-toggles

power-checks: multiplier-toggles gated-flops power-ratio

multiplier-toggles:
	$(PYTHON) scripts/multiplier_toggles.py --out build/multiplier_toggles --threads $(POWER_THREADS)

gated-flops:
	$(PYTHON) scripts/gated_flops.py --odb $(FINAL_ODB) --log build/gated_flops/clock_sources.log

# Without FINAL_SPEF the parasitics are estimated from placement, which lets
# the check judge a clock tree before routing, for example with
# FINAL_ODB=build/candytuft_mf/4_cts.odb POWER_OUT=build/power_cts.
power-ratio:
	$(PYTHON) scripts/power_ratio.py --odb $(FINAL_ODB) $(if $(FINAL_SPEF),--spef $(FINAL_SPEF)) \
	  --out $(POWER_OUT) --threads $(POWER_THREADS)

# Always-on trunk by unit and the estimate for coarse gates, replaying the
# windows of the power-ratio run on the same database
trunk-split:
	$(PYTHON) scripts/trunk_split.py --odb $(FINAL_ODB) $(if $(FINAL_SPEF),--spef $(FINAL_SPEF)) \
	  --power $(POWER_OUT) --out build/trunk_split --threads $(POWER_THREADS)

# Drop maps of a full sign-off run, for the run records
.PHONY: ir-maps
ir-maps:
	mkdir -p build/ir
	$(PYTHON) scripts/plot_ir_map.py --voltages $(SIGNOFF_OUT)/ir/VDD.voltage.csv --net VDD --bin 5 --out build/ir/VDD.png
	$(PYTHON) scripts/plot_ir_map.py --voltages $(SIGNOFF_OUT)/ir/VSS.voltage.csv --net VSS --bin 5 --out build/ir/VSS.png

# Clock arrival at the SRAM clock pins on the clock stage's estimate, on a
# fresh global route and on the routed extraction, for the run records
SRAM_ARRIVAL = mkdir -p build/sram_clocks && BUILD_DIR=$(FLOW_BUILD) SRAM_DB=$(1) SRAM_PARASITICS=$(2) \
  SRAM_OUT=build/sram_clocks/$(3).txt QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(THREADS) -exit \
  scripts/sram_clock_arrival.tcl > build/sram_clocks/$(3).log 2>&1 || { tail -20 build/sram_clocks/$(3).log; exit 1; }
.PHONY: sram-clocks
sram-clocks: $(FLOW_BUILD)/4_cts.odb $(FLOW_BUILD)/5_1_global_route.odb $(FLOW_BUILD)/6_final.odb
	$(call SRAM_ARRIVAL,$(FLOW_BUILD)/4_cts.odb,placement,clock_stage)
	$(call SRAM_ARRIVAL,$(FLOW_BUILD)/5_1_global_route.odb,global_routing,global_route)
	$(call SRAM_ARRIVAL,$(FLOW_BUILD)/6_final.odb,$(FLOW_BUILD)/6_final.spef,routed)
	paste build/sram_clocks/clock_stage.txt build/sram_clocks/global_route.txt build/sram_clocks/routed.txt

# scan_en tree in shift, on the routed database with the flow's extraction
.PHONY: scan-enable
scan-enable: $(FLOW_BUILD)/6_final.odb
	mkdir -p build/scan_enable
	BUILD_DIR=$(FLOW_BUILD) SCAN_ENABLE_DB=$< SCAN_ENABLE_SPEF=$(FLOW_BUILD)/6_final.spef \
	  SCAN_ENABLE_OUT=build/scan_enable/shift.txt QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(THREADS) -exit \
	  scripts/scan_enable_report.tcl > build/scan_enable/shift.log 2>&1 || { tail -20 build/scan_enable/shift.log; exit 1; }
	cat build/scan_enable/shift.txt

# Layout, placement and clock tree pictures for the run records. Set
# PICTURES_RUN (e.g. r18) to put the run in the titles and file names.
PICTURES_ODB ?= $(FLOW_BUILD)/6_final.odb
PICTURES_RUN ?=
.PHONY: pictures
pictures: $(PICTURES_ODB)
	$(PYTHON) scripts/layout_pictures.py --odb $< --out build/pictures --threads $(THREADS) \
	  $(if $(PICTURES_RUN),--label $(PICTURES_RUN) --prefix $(PICTURES_RUN)_)

# Cells and area by the stage that adds them, and the wires of the routed
# database against those after the ECO stage, for the run records. The
# databases are no prerequisites, so that these read a finished build and
# never start the flow. A missing one stops the script.
ACCOUNT_RUN = mkdir -p build/$(1) && BUILD_DIR=$(FLOW_BUILD) ACCOUNT_OUT=build/$(1) QT_QPA_PLATFORM=offscreen \
  /usr/bin/time -f "runtime %e s, peak memory %M kB" openroad -no_init -threads $(THREADS) -exit scripts/$(2).tcl \
  > build/$(1)/$(2).log 2>&1 || { tail -20 build/$(1)/$(2).log; exit 1; }
.PHONY: cell-account eco-wire-diff
cell-account:
	$(call ACCOUNT_RUN,cell_account,cell_account)
	cat build/cell_account/cell_account.rpt

eco-wire-diff:
	mkdir -p build/eco_wire_diff
	WIRE_DIFF_PHASE=before WIRE_DIFF_OUT=build/eco_wire_diff BUILD_DIR=$(FLOW_BUILD) QT_QPA_PLATFORM=offscreen \
	  /usr/bin/time -f "runtime %e s, peak memory %M kB" openroad -no_init -threads $(THREADS) -exit \
	  scripts/eco_wire_diff.tcl > build/eco_wire_diff/before.log 2>&1 || { tail -20 build/eco_wire_diff/before.log; exit 1; }
	WIRE_DIFF_PHASE=after WIRE_DIFF_OUT=build/eco_wire_diff BUILD_DIR=$(FLOW_BUILD) QT_QPA_PLATFORM=offscreen \
	  /usr/bin/time -f "runtime %e s, peak memory %M kB" openroad -no_init -threads $(THREADS) -exit \
	  scripts/eco_wire_diff.tcl > build/eco_wire_diff/after.log 2>&1 || { tail -20 build/eco_wire_diff/after.log; exit 1; }
	grep -h "^runtime" build/eco_wire_diff/before.log build/eco_wire_diff/after.log
	cat build/eco_wire_diff/eco_wire_diff.rpt
