# Hand-off views from the final layout
VIEWS_DIR := build/views
VIEW_REPORTS := $(VIEWS_DIR)/reports
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
VIEW_THREADS ?= 1
VIEW_CELL_LIB_slow := slow_1p08V_125C
VIEW_CELL_LIB_typ := typ_1p20V_25C
VIEW_CELL_LIB_fast := fast_1p32V_m40C

VIEW_FILES := $(addprefix $(VIEWS_DIR)/candytuft_mf,.gds .lef .v _pg.v) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/candytuft_mf_$(corner).lib $(VIEWS_DIR)/candytuft_mf_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/candytuft_mf_$(mode)_$(corner).sdc))
VIEW_CHECKS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_REPORTS)/ports_$(mode)_$(corner)_standalone.rpt)) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_REPORTS)/ports_func_$(corner)_liberty.rpt)

.PHONY: views views-power views-selftest
views: $(VIEW_FILES) $(VIEW_CHECKS) views-power

# One OpenROAD run: step, corner, mode
VIEW_RUN = mkdir -p $(VIEW_REPORTS) $(FLOW_BUILD)/logs && \
  BUILD_DIR=$(FLOW_BUILD) VIEWS_DIR=$(VIEWS_DIR) VIEW_STEP=$(1) VIEW_CORNER=$(2) VIEW_MODE=$(3) QT_QPA_PLATFORM=offscreen \
  openroad -no_init -threads $(VIEW_THREADS) -exit flow/scripts/views.tcl > $(FLOW_BUILD)/logs/views_$(1)_$(3)_$(2).log 2>&1 \
  || { tail -20 $(FLOW_BUILD)/logs/views_$(1)_$(3)_$(2).log; exit 1; }

# layout and netlists
$(VIEWS_DIR)/candytuft_mf.gds: $(FLOW_BUILD)/6_final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/candytuft_mf.lef $(VIEWS_DIR)/candytuft_mf.v $(VIEWS_DIR)/candytuft_mf_pg.v &: $(FLOW_BUILD)/6_final.odb flow/scripts/views.tcl | flow-tools
	$(call VIEW_RUN,physical,typ,func)

# parasitics
$(VIEWS_DIR)/candytuft_mf_%.spef: $(FLOW_BUILD)/6_final.spef flow/scripts/views.tcl flow/scripts/common.tcl | flow-tools
	$(call VIEW_RUN,parasitics,$*,func)

# Standalone SDC, resolved on the layout. The same run writes the port
# slacks of the source SDC and, in func, the clock arrivals.
VIEW_TIMING_INPUTS = $(FLOW_BUILD)/6_final.odb $(VIEWS_DIR)/candytuft_mf_%.spef flow/scripts/views.tcl flow/scripts/standalone_sdc.tcl

$(VIEWS_DIR)/candytuft_mf_func_%.sdc: $(VIEW_TIMING_INPUTS) flow/constraints/candytuft_mf_func.sdc | flow-tools
	$(call VIEW_RUN,constraints,$*,func)

$(VIEWS_DIR)/candytuft_mf_shift_%.sdc: $(VIEW_TIMING_INPUTS) flow/constraints/candytuft_mf_shift.sdc | flow-tools
	$(call VIEW_RUN,constraints,$*,shift)

$(VIEW_REPORTS)/ports_func_%_standalone.rpt: $(VIEW_TIMING_INPUTS) $(VIEWS_DIR)/candytuft_mf_func_%.sdc | flow-tools
	$(call VIEW_RUN,compare,$*,func)

$(VIEW_REPORTS)/ports_shift_%_standalone.rpt: $(VIEW_TIMING_INPUTS) $(VIEWS_DIR)/candytuft_mf_shift_%.sdc | flow-tools
	$(call VIEW_RUN,compare,$*,shift)

# Timing models. The raw model is optimistic against the netlist, and each
# port's arcs are moved by the optimism that sta measures on it.
$(VIEW_REPORTS)/model_%_raw.lib: $(VIEW_TIMING_INPUTS) $(VIEWS_DIR)/candytuft_mf_func_%.sdc | flow-tools
	$(call VIEW_RUN,model,$*,func)

$(VIEWS_DIR)/candytuft_mf_%.lib: $(VIEW_REPORTS)/model_%_raw.lib $(VIEWS_DIR)/candytuft_mf_func_%.sdc \
    $(VIEWS_DIR)/candytuft_mf.v flow/scripts/views.tcl | flow-tools
	BUILD_DIR=$(FLOW_BUILD) VIEWS_DIR=$(VIEWS_DIR) VIEW_STEP=correct VIEW_CORNER=$* VIEW_MODE=func \
	  sta -no_init -exit flow/scripts/views.tcl > $(FLOW_BUILD)/logs/views_correct_func_$*.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/views_correct_func_$*.log; exit 1; }

# Each model read back in OpenSTA with the standalone SDC
$(VIEW_REPORTS)/ports_func_%_liberty.rpt: $(VIEWS_DIR)/candytuft_mf_%.lib $(VIEWS_DIR)/candytuft_mf_func_%.sdc \
    $(VIEWS_DIR)/candytuft_mf.v scripts/check_view_timing.tcl | flow-tools
	CORNER=$* VIEW_LIB=$(VIEWS_DIR)/candytuft_mf_$*.lib VIEW_VERILOG=$(VIEWS_DIR)/candytuft_mf.v \
	  VIEW_SDC=$(VIEWS_DIR)/candytuft_mf_func_$*.sdc NETLIST_PORTS=$(VIEW_REPORTS)/ports_func_$*_netlist.rpt \
	  CELL_LIB=$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(VIEW_CELL_LIB_$*).lib \
	  PORT_REPORT=$@ sta -no_init -exit scripts/check_view_timing.tcl || { mv -f $@ $@.failed; exit 1; }

# The power reports come from the power-ratio and gated-flops checks, which
# must have run on this database first.
views-power:
	$(PYTHON) scripts/write_power_summary.py --odb $(FLOW_BUILD)/6_final.odb --power build/power \
	  --gated-flops build/gated_flops/clock_sources.log --spef "$(FINAL_SPEF)" --out $(VIEWS_DIR)/power

# The view checks are run once on bad inputs: a source SDC whose beam input
# budget is an expression, a Liberty view cut short, a standalone SDC with
# one beam input figure moved by 0.1 ns, a slow view made optimistic by
# 30 ps at the arcs listed in tests/cases/views_optimistic, and a power
# folder without reports. Each must fail with its own message.
VIEWS_SELFTEST := $(VIEWS_DIR)/selftest
VIEW_SHIFTS := tests/cases/views_optimistic/shifts.tsv

views-selftest: $(VIEWS_DIR)/candytuft_mf_slow.lib $(VIEWS_DIR)/candytuft_mf_func_slow.sdc $(VIEWS_DIR)/candytuft_mf.v \
    $(VIEW_SHIFTS) | flow-tools
	rm -rf $(VIEWS_SELFTEST)
	mkdir -p $(VIEWS_SELFTEST)/expression/reports $(VIEWS_SELFTEST)/moved/reports $(VIEWS_SELFTEST)/no_power
	sed 's/-max 5.53 $$beam_inputs/-max [expr {5.53}] $$beam_inputs/' flow/constraints/candytuft_mf_func.sdc \
	  > $(VIEWS_SELFTEST)/expression.sdc
	! cmp -s flow/constraints/candytuft_mf_func.sdc $(VIEWS_SELFTEST)/expression.sdc
	ln -sf $(abspath $(VIEWS_DIR)/candytuft_mf_slow.spef) $(VIEWS_SELFTEST)/expression/
	! BUILD_DIR=$(FLOW_BUILD) VIEWS_DIR=$(VIEWS_SELFTEST)/expression VIEW_STEP=constraints VIEW_CORNER=slow VIEW_MODE=func \
	  VIEW_SOURCE_SDC=$(VIEWS_SELFTEST)/expression.sdc QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -threads $(VIEW_THREADS) -exit flow/scripts/views.tcl > $(VIEWS_SELFTEST)/expression.log 2>&1
	grep "unparsed port delay: set_input_delay .* -max \[expr {5.53}\] \$$beam_inputs" $(VIEWS_SELFTEST)/expression.log
	head -c 20000 $(VIEWS_DIR)/candytuft_mf_slow.lib > $(VIEWS_SELFTEST)/cut.lib
	! CORNER=slow VIEW_LIB=$(VIEWS_SELFTEST)/cut.lib VIEW_VERILOG=$(VIEWS_DIR)/candytuft_mf.v \
	  VIEW_SDC=$(VIEWS_DIR)/candytuft_mf_func_slow.sdc NETLIST_PORTS=$(VIEW_REPORTS)/ports_func_slow_netlist.rpt \
	  CELL_LIB=$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(VIEW_CELL_LIB_slow).lib \
	  PORT_REPORT=$(VIEWS_SELFTEST)/cut.rpt sta -no_init -exit scripts/check_view_timing.tcl > $(VIEWS_SELFTEST)/cut.log 2>&1
	grep "FAIL view timing: $(VIEWS_SELFTEST)/cut.lib does not load" $(VIEWS_SELFTEST)/cut.log
	ln -sf $(abspath $(VIEWS_DIR)/candytuft_mf_slow.spef) $(VIEWS_SELFTEST)/moved/
	cp $(VIEW_REPORTS)/ports_func_slow_netlist.rpt $(VIEWS_SELFTEST)/moved/reports/
	awk '!moved && /^set_input_delay .* -max .* \$$beam_inputs$$/ { $$5 = sprintf("%.4f", $$5 + 0.1); moved = 1 } { print }' \
	  $(VIEWS_DIR)/candytuft_mf_func_slow.sdc > $(VIEWS_SELFTEST)/moved/candytuft_mf_func_slow.sdc
	! cmp -s $(VIEWS_DIR)/candytuft_mf_func_slow.sdc $(VIEWS_SELFTEST)/moved/candytuft_mf_func_slow.sdc
	! BUILD_DIR=$(FLOW_BUILD) VIEWS_DIR=$(VIEWS_SELFTEST)/moved VIEW_STEP=compare VIEW_CORNER=slow VIEW_MODE=func \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(VIEW_THREADS) -exit flow/scripts/views.tcl > $(VIEWS_SELFTEST)/moved.log 2>&1
	grep "differs: s_axis_tvalid setup slack" $(VIEWS_SELFTEST)/moved.log
	grep "port slacks differ" $(VIEWS_SELFTEST)/moved.log
	awk -F '\t' 'NR == FNR { if (!/^#/) shift[$$1 " " $$2] = $$3; next } \
	  /^ *pin\("/ { pin = $$0; sub(/^ *pin\("/, "", pin); sub(/".*/, "", pin) } \
	  /^ *timing_type : / { kind = $$0; sub(/.*: /, "", kind); sub(/;.*/, "", kind) } \
	  /^ *[a-z_]+\(.*\) \{$$/ { group = $$0; sub(/^ */, "", group); sub(/\(.*/, "", group) } \
	  /^ *values\("/ && (pin " " kind) in shift && group ~ /_constraint$$|^cell_(rise|fall)$$/ { \
	    key = pin " " kind; figures = $$0; sub(/^ *values\("/, "", figures); sub(/".*/, "", figures); \
	    count = split(figures, value, ","); figures = ""; \
	    for (i = 1; i <= count; i++) figures = figures (i > 1 ? "," : "") sprintf("%.5f", value[i] + shift[key]); \
	    sub(/values\(".*"\)/, "values(\"" figures "\")"); moved[key] = 1 } \
	  { print } \
	  END { for (key in shift) if (!(key in moved)) { print "no arc " key > "/dev/stderr"; exit 1 } }' \
	  $(VIEW_SHIFTS) $(VIEWS_DIR)/candytuft_mf_slow.lib > $(VIEWS_SELFTEST)/optimistic.lib
	! CORNER=slow VIEW_LIB=$(VIEWS_SELFTEST)/optimistic.lib VIEW_VERILOG=$(VIEWS_DIR)/candytuft_mf.v \
	  VIEW_SDC=$(VIEWS_DIR)/candytuft_mf_func_slow.sdc NETLIST_PORTS=$(VIEW_REPORTS)/ports_func_slow_netlist.rpt \
	  CELL_LIB=$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(VIEW_CELL_LIB_slow).lib \
	  PORT_REPORT=$(VIEWS_SELFTEST)/optimistic.rpt sta -no_init -exit scripts/check_view_timing.tcl > $(VIEWS_SELFTEST)/optimistic.log 2>&1
	grep "FAILED: s_axis_tvalid: setup slack .* optimistic by 0.03" $(VIEWS_SELFTEST)/optimistic.log
	grep "FAILED: m_axis_tready: hold slack .* optimistic by 0.03" $(VIEWS_SELFTEST)/optimistic.log
	grep "FAILED: m_axis_tvalid: longest clock to output slack .* optimistic by 0.03" $(VIEWS_SELFTEST)/optimistic.log
	grep "FAILED: reg_ack: shortest clock to output slack .* optimistic by 0.02" $(VIEWS_SELFTEST)/optimistic.log
	grep "FAIL view timing: 8 failure(s)" $(VIEWS_SELFTEST)/optimistic.log
	! $(PYTHON) scripts/write_power_summary.py --odb $(FLOW_BUILD)/6_final.odb --power $(VIEWS_SELFTEST)/no_power \
	  --gated-flops build/gated_flops/clock_sources.log --out $(VIEWS_SELFTEST)/no_power > $(VIEWS_SELFTEST)/no_power.log 2>&1
	grep "FAIL power summary: $(VIEWS_SELFTEST)/no_power/idle.rpt is missing" $(VIEWS_SELFTEST)/no_power.log
	@echo "view checks fail on every bad input"
