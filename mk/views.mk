# HAND-OFF VIEWS
# Abstract LEF, Liberty at the slow and the fast corner, and the SDC, beside the final
# database, netlist, DEF, SPEF and GDS.
VIEW_FLOW = INPUT_DB=$(BUILD_DIR)/6_final.odb INPUT_SPEF=$(BUILD_DIR)/6_final.spef SDC_FILE=$(ROUTE_SDC)

.PHONY: views

views: $(BUILD_DIR)/$(DESIGN).lef $(BUILD_DIR)/$(DESIGN)_ss.lib $(BUILD_DIR)/$(DESIGN)_ff.lib $(BUILD_DIR)/$(DESIGN).sdc

$(BUILD_DIR)/$(DESIGN).lef: $(BUILD_DIR)/6_final.odb
	$(call stage,7_lef,$(VIEW_FLOW) VIEW_KIND=lef OUTPUT_VIEW=$@ $(OPENROAD) flow/views.tcl)

$(BUILD_DIR)/$(DESIGN)_ss.lib: $(BUILD_DIR)/6_final.odb | $(CLOCK_LIB_FILES)
	$(call stage,7_lib_ss,$(VIEW_FLOW) LIB_FILES="$(LIB_FILES) $(CLOCK_LIB_FILES)" VIEW_KIND=lib VIEW_NAME=$(DESIGN)_ss \
	  OUTPUT_VIEW=$@ $(OPENROAD) flow/views.tcl)

$(BUILD_DIR)/$(DESIGN)_ff.lib: $(BUILD_DIR)/6_final.odb | $(FF_LIB_FILES) $(CLOCK_FF_LIB_FILES)
	$(call stage,7_lib_ff,$(VIEW_FLOW) LIB_FILES="$(FF_LIB_FILES) $(CLOCK_FF_LIB_FILES)" VIEW_KIND=lib VIEW_NAME=$(DESIGN)_ff \
	  OUTPUT_VIEW=$@ $(OPENROAD) flow/views.tcl)

$(BUILD_DIR)/$(DESIGN).sdc: $(ROUTE_SDC) constraints/func_scan.sdc
	cat $^ > $@
