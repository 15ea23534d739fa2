# Hand-off views from the final layout
VIEWS_DIR := build/views
VIEW_CORNERS := slow typ fast

.PHONY: views
views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/candytuft_mf_$(corner).lib) $(VIEWS_DIR)/candytuft_mf.gds \
	$(VIEWS_DIR)/candytuft_mf_func.sdc $(VIEWS_DIR)/candytuft_mf_shift.sdc

$(VIEWS_DIR)/candytuft_mf_%.lib: $(FLOW_BUILD)/6_final.odb flow/scripts/views.tcl flow/constraints/candytuft_mf_func.sdc | flow-tools
	mkdir -p $(VIEWS_DIR) $(FLOW_BUILD)/logs
	BUILD_DIR=$(FLOW_BUILD) VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$* QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -threads $(THREADS) -exit flow/scripts/views.tcl > $(FLOW_BUILD)/logs/views_$*.log 2>&1 \
	  || { tail -40 $(FLOW_BUILD)/logs/views_$*.log; exit 1; }

$(VIEWS_DIR)/candytuft_mf.gds: $(FLOW_BUILD)/6_final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/candytuft_mf_%.sdc: flow/constraints/candytuft_mf_%.sdc
	mkdir -p $(VIEWS_DIR)
	cp $< $@
