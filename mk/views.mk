# HAND-OFF VIEWS
# The integrator's folder holds the GDS, the abstract LEF, Liberty at the slow and the fast
# corner, the routed netlist, the SPEF and one SDC for each mode. The LEF and the Liberty
# are written beside the final database, as before, and copied into the folder.
VIEW_DIR       ?= $(BUILD_DIR)/views
VIEW_FLOW       = INPUT_DB=$(BUILD_DIR)/6_final.odb INPUT_SPEF=$(BUILD_DIR)/6_final.spef
FUNC_SDC        = $(ROUTE_SDC) constraints/func_scan.sdc
HANDOFF         = $(addprefix $(VIEW_DIR)/$(DESIGN),.gds .lef _ss.lib _ff.lib .v .spef _func.sdc _shift.sdc)
VIEW_CHECK_LOG ?= $(LOG)/check_views.log
VIEW_CASE_DIR  ?= $(BUILD_DIR)/cases/views_port_name
VIEW_SUPPLY_CASE_DIR ?= $(BUILD_DIR)/cases/views_plain_supply
VIEW_CORNER_CASE_DIR ?= $(BUILD_DIR)/cases/views_slow_fast

.PHONY: views check-views check-views-case

views: $(HANDOFF)

$(BUILD_DIR)/6_final.spef: $(BUILD_DIR)/6_final.odb

$(BUILD_DIR)/$(DESIGN).lef: $(BUILD_DIR)/6_final.odb
	$(call stage,7_lef,$(VIEW_FLOW) SDC_FILE=$(ROUTE_SDC) VIEW_KIND=lef OUTPUT_VIEW=$@ $(OPENROAD) flow/views.tcl)

$(BUILD_DIR)/$(DESIGN)_ss.lib: $(BUILD_DIR)/6_final.odb | $(CLOCK_LIB_FILES)
	$(call stage,7_lib_ss,$(VIEW_FLOW) SDC_FILE=$(ROUTE_SDC) LIB_FILES="$(LIB_FILES) $(CLOCK_LIB_FILES)" VIEW_KIND=lib \
	  VIEW_NAME=$(DESIGN)_ss OUTPUT_VIEW=$@ $(OPENROAD) flow/views.tcl)

$(BUILD_DIR)/$(DESIGN)_ff.lib: $(BUILD_DIR)/6_final.odb | $(FF_LIB_FILES) $(CLOCK_FF_LIB_FILES)
	$(call stage,7_lib_ff,$(VIEW_FLOW) SDC_FILE=$(ROUTE_SDC) LIB_FILES="$(FF_LIB_FILES) $(CLOCK_FF_LIB_FILES)" VIEW_KIND=lib \
	  VIEW_NAME=$(DESIGN)_ff OUTPUT_VIEW=$@ $(OPENROAD) flow/views.tcl)

# CONSTRAINTS
# Each mode's files are read on the routed design and written back by OpenSTA. The port
# budgets then name the register that at_mean_arrival picked as their -reference_pin, and
# nothing is sourced. The files in constraints/ stay the source.
$(VIEW_DIR)/$(DESIGN)_func.sdc: $(BUILD_DIR)/6_final.odb $(FUNC_SDC) | $(LIB_FILES) $(FF_LIB_FILES) $(CLOCK_LIB_FILES) $(CLOCK_FF_LIB_FILES)
	@mkdir -p $(@D)
	$(call stage,7_sdc_func,$(VIEW_FLOW) $(ROUTE_LIBS) SDC_FILE="$(FUNC_SDC)" VIEW_KIND=sdc OUTPUT_VIEW=$@ $(OPENROAD) flow/views.tcl)

$(VIEW_DIR)/$(DESIGN)_shift.sdc: $(BUILD_DIR)/6_final.odb $(SHIFT_SDC) | $(LIB_FILES) $(FF_LIB_FILES) $(CLOCK_LIB_FILES) $(CLOCK_FF_LIB_FILES)
	@mkdir -p $(@D)
	$(call stage,7_sdc_shift,$(VIEW_FLOW) $(ROUTE_LIBS) SDC_FILE="$(SHIFT_SDC)" VIEW_KIND=sdc OUTPUT_VIEW=$@ $(OPENROAD) flow/views.tcl)

# COPIES
$(VIEW_DIR)/$(DESIGN).gds: $(BUILD_DIR)/6_final.gds
$(VIEW_DIR)/$(DESIGN).v: $(BUILD_DIR)/6_final.v
$(VIEW_DIR)/$(DESIGN).spef: $(BUILD_DIR)/6_final.spef
$(VIEW_DIR)/$(DESIGN).lef: $(BUILD_DIR)/$(DESIGN).lef
$(VIEW_DIR)/$(DESIGN)_ss.lib: $(BUILD_DIR)/$(DESIGN)_ss.lib
$(VIEW_DIR)/$(DESIGN)_ff.lib: $(BUILD_DIR)/$(DESIGN)_ff.lib

$(filter-out %.sdc,$(HANDOFF)):
	@mkdir -p $(@D)
	cp $< $@

# HAND-OFF CHECK
# The views are read back as the integrator reads them, the SDC against the routed
# netlist. They are no prerequisite, so that the check never starts the flow.
check-views: | $(LIB_FILES) $(CLOCK_LIB_FILES)
	@mkdir -p $(dir $(VIEW_CHECK_LOG))
	@VIEW_DIR=$(VIEW_DIR) LIB_FILES="$(LIB_FILES) $(CLOCK_LIB_FILES)" $(OPENROAD) scripts/check_views.tcl > $(VIEW_CHECK_LOG) 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL|check-views: )' $(VIEW_CHECK_LOG); \
	if [ $$status -ne 0 ] || ! grep -q '^check-views: PASS' $(VIEW_CHECK_LOG); then \
	  grep -q '^check-views: FAIL' $(VIEW_CHECK_LOG) || { tail -n 20 $(VIEW_CHECK_LOG); echo "check-views: FAIL"; }; exit 1; fi

# The cases copy VIEW_DIR with one port of the functional SDC misspelt, with the supplies
# as plain Liberty pins, or with the slow model as the fast one, and pass only when the
# check then fails on that view.
check-views-case:
	sh tests/cases/views_port_name.sh $(VIEW_DIR) $(VIEW_CASE_DIR)
	@if $(MAKE) --no-print-directory check-views VIEW_DIR=$(VIEW_CASE_DIR) VIEW_CHECK_LOG=$(VIEW_CASE_DIR)/check.log; then \
	  echo "case views_port_name: the check passed"; exit 1; fi; \
	if grep -q '^FAIL sdc_func' $(VIEW_CASE_DIR)/check.log; then \
	  echo "case views_port_name: failed as it must"; \
	else \
	  echo "case views_port_name: the check did not fail on the functional SDC"; exit 1; \
	fi
	sh tests/cases/views_plain_supply.sh $(VIEW_DIR) $(VIEW_SUPPLY_CASE_DIR)
	@if $(MAKE) --no-print-directory check-views VIEW_DIR=$(VIEW_SUPPLY_CASE_DIR) VIEW_CHECK_LOG=$(VIEW_SUPPLY_CASE_DIR)/check.log; then \
	  echo "case views_plain_supply: the check passed"; exit 1; fi; \
	if grep -q '^FAIL pg_ss' $(VIEW_SUPPLY_CASE_DIR)/check.log && grep -q '^FAIL pg_ff' $(VIEW_SUPPLY_CASE_DIR)/check.log; then \
	  echo "case views_plain_supply: failed as it must"; \
	else echo "case views_plain_supply: the check did not fail on the supply pins"; exit 1; fi
	sh tests/cases/views_slow_fast.sh $(VIEW_DIR) $(VIEW_CORNER_CASE_DIR)
	@if $(MAKE) --no-print-directory check-views VIEW_DIR=$(VIEW_CORNER_CASE_DIR) VIEW_CHECK_LOG=$(VIEW_CORNER_CASE_DIR)/check.log; then \
	  echo "case views_slow_fast: the check passed"; exit 1; fi; \
	if grep -q '^FAIL corners' $(VIEW_CORNER_CASE_DIR)/check.log; then \
	  echo "case views_slow_fast: failed as it must"; \
	else echo "case views_slow_fast: the check did not fail on the corners"; exit 1; fi
