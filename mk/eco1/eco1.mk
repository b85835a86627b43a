# RELEASE 1.1 FUNCTIONAL ECO
# The patches in eco/ are applied to a copy of the RTL and the bench, the copy is
# synthesized with the flow's own script, and the changed register's cone is copied into
# the release 1.0 final database (flow/eco1.py). rtl/ and tb/ stay as release 1.0.
# The main Makefile reads this file last, since it uses the settings of every other one.
ECO1_DIR         ?= $(dir $(BUILD_DIR))eco1
ECO1_SRC          = $(ECO1_DIR)/src
ECO1_PATCHES     ?= eco/link_in_accept.patch eco/accept_test.patch
ECO1_REGISTERS   ?= u_link_in.lnk_req_ready_reg
ECO1_CONFIG      ?= signoff/hdmr_eco1.toml
ECO1_SIGNOFF_OUT ?= $(dir $(BUILD_DIR))signoff-eco1
ECO1_VIEW_DIR    ?= $(ECO1_DIR)/views
ECO1_RTL          = $(addprefix $(ECO1_SRC)/,$(sort $(wildcard rtl/*.v)))
ECO1_LOG          = $(ECO1_DIR)/logs
ECO1_KLAYOUT_TECH = $(ECO1_DIR)/klayout.lyt

define eco1_signature
$(ECO1_DIR)/sig/$(1).sig: $(2) FORCE
	@mkdir -p $$(@D) $(ECO1_LOG)
	@{ echo '$(3)'; sha256sum $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs of eco1 $(1) changed"; fi
endef

# $(call eco1_stage,NAME,COMMAND): as the main stage macro, with the logs in ECO1_LOG.
define eco1_stage
	@start=$$(date +%s); \
	$(2) > $(ECO1_LOG)/$(1).log 2>&1 || { tail -n 20 $(ECO1_LOG)/$(1).log; exit 1; }; \
	echo "eco1 $(1): $$(( $$(date +%s) - start )) s" | tee $(ECO1_LOG)/$(1).time
	@grep -hE '^(FIGURE|ECO1 (registers|cone|swept|inverter|chain|new cells))' $(ECO1_LOG)/$(1).log || true
endef

.PHONY: eco1-src eco1-synth eco1 eco1-views eco1-check-views eco1-own-checks

# PATCHED COPY
# The bench includes its reference model by a path from the project root, which in the
# copy must name the copy's model.
$(eval $(call eco1_signature,src,$(sort $(wildcard rtl/*.v)) $(wildcard tb/*.sv) $(ECO1_PATCHES) eco/design.json mk/eco1/eco1.mk,))

$(ECO1_SRC)/patched: $(ECO1_DIR)/sig/src.sig
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
	  echo "patch $$patch"; patch -p1 -d $(ECO1_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	sed -i 's|`include "tb/|`include "$(ECO1_SRC)/tb/|' $(ECO1_SRC)/tb/*.sv
	sed 's|$(ECO1_SRC)/||' eco/design.json > $(ECO1_SRC)/design.json
	@touch $@

$(ECO1_RTL): $(ECO1_SRC)/patched

eco1-src: $(ECO1_SRC)/patched

# SYNTHESIS
# The flow's synthesis script on the copy. The JSON form gives the ECO each pin's
# direction.
$(eval $(call eco1_signature,synth,$(ECO1_RTL) flow/synth.tcl flow/config.mk,$(SNOOP_ENTRIES) $(DONT_USE) $(LIB_GROUPS)))

$(ECO1_DIR)/1_synth.v: $(ECO1_DIR)/sig/synth.sig | $(LIB_FILES)
	$(call eco1_stage,1_synth,RTL_FILES="$(ECO1_RTL)" BUILD_DIR=$(ECO1_DIR) SYNTH_NETLIST=$@.tmp $(YOSYS) -c flow/synth.tcl)
	$(YOSYS) -q -p "$(foreach lib,$(LIB_FILES) $(MACRO_LIBS),read_liberty -lib $(lib);) read_verilog $@.tmp; write_json $(ECO1_DIR)/1_synth.json"
	@mv $@.tmp $@

eco1-synth: $(ECO1_DIR)/1_synth.v

# EDIT AND ROUTE
$(eval $(call eco1_signature,edit,$(BUILD_DIR)/6_final.odb $(ECO1_DIR)/1_synth.v flow/eco1.py $(ROUTE_SDC) mk/eco1/eco1.mk flow/config.mk,$(ECO1_REGISTERS) $(DROUTE_THREADS)))

$(ECO1_DIR)/5_eco1.odb: $(ECO1_DIR)/sig/edit.sig | $(LIB_FILES) $(FF_LIB_FILES) $(CLOCK_LIB_FILES) $(CLOCK_FF_LIB_FILES)
	$(call eco1_stage,5_eco1,$(ROUTE_LIBS) INPUT_DB=$(BUILD_DIR)/6_final.odb ECO_NETLIST_JSON=$(ECO1_DIR)/1_synth.json \
	  ECO_REGISTERS="$(ECO1_REGISTERS)" ECO_DIR=$(ECO1_DIR)/eco SDC_FILE=$(ROUTE_SDC) ECO_THREADS=$(DROUTE_THREADS) \
	  OUTPUT_DB=$@.partial openroad -python -no_splash -exit flow/eco1.py)
	@mv $@.partial $@

# FINISH AND GDS
# The finish stage of release 1.0 fills, extracts and times the patched database.
$(eval $(call eco1_signature,finish,$(ECO1_DIR)/5_eco1.odb flow/finish.tcl $(ROUTE_SDC) $(SHIFT_SDC) flow/config.mk flow/init.tcl flow/report.tcl,))

$(ECO1_DIR)/6_final.odb: $(ECO1_DIR)/sig/finish.sig | $(LIB_FILES) $(FF_LIB_FILES) $(CLOCK_LIB_FILES) $(CLOCK_FF_LIB_FILES)
	$(call eco1_stage,6_final,$(ROUTE_LIBS) INPUT_DB=$(ECO1_DIR)/5_eco1.odb OUTPUT_DB=$@ OUTPUT_DEF=$(ECO1_DIR)/6_final.def \
	  OUTPUT_NETLIST=$(ECO1_DIR)/6_final.v SDC_FILE=$(ROUTE_SDC) REPORT_DIR=$(ECO1_DIR)/reports $(OPENROAD) flow/finish.tcl)
$(ECO1_DIR)/6_final.def $(ECO1_DIR)/6_final.v $(ECO1_DIR)/6_final.spef: $(ECO1_DIR)/6_final.odb

$(ECO1_KLAYOUT_TECH): $(PLATFORM_DIR)/KLayout/asap7.lyt mk/eco1/eco1.mk
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(SC_LEF) $(CLOCK_LEF) $(MACRO_LEFS) --reference-dir $(ECO1_DIR)

$(eval $(call eco1_signature,gds,$(ECO1_DIR)/6_final.def $(GDS_FILES) mk/eco1/eco1.mk,$(MACRO_LEFS)))

$(ECO1_DIR)/6_final.gds: $(ECO1_DIR)/sig/gds.sig $(ECO1_KLAYOUT_TECH)
	@start=$$(date +%s); \
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(ECO1_DIR)/6_final.def \
	  -rd in_files="$(GDS_FILES)" -rd seal_file="" -rd out_file=$(@:.gds=.partial.gds) -rd tech_file=$(ECO1_KLAYOUT_TECH) -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO1_LOG)/6_gds.log 2>&1 || { tail -n 20 $(ECO1_LOG)/6_gds.log; rm -f $(@:.gds=.partial.gds); exit 1; }; \
	echo "eco1 6_gds: $$(( $$(date +%s) - start )) s" | tee $(ECO1_LOG)/6_gds.time
	@mv $(@:.gds=.partial.gds) $@

eco1: $(ECO1_DIR)/6_final.gds

# HAND-OFF VIEWS OF RELEASE 1.1
ECO1_VIEW_FLOW = INPUT_DB=$(ECO1_DIR)/6_final.odb INPUT_SPEF=$(ECO1_DIR)/6_final.spef
ECO1_HANDOFF   = $(addprefix $(ECO1_VIEW_DIR)/$(DESIGN),.gds .lef _ss.lib _ff.lib .v .spef _func.sdc _shift.sdc)

$(ECO1_DIR)/$(DESIGN).lef: $(ECO1_DIR)/6_final.odb
	$(call eco1_stage,7_lef,$(ECO1_VIEW_FLOW) SDC_FILE=$(ROUTE_SDC) VIEW_KIND=lef OUTPUT_VIEW=$@ $(OPENROAD) flow/views.tcl)

$(ECO1_DIR)/$(DESIGN)_ss.lib: $(ECO1_DIR)/6_final.odb | $(CLOCK_LIB_FILES)
	$(call eco1_stage,7_lib_ss,$(ECO1_VIEW_FLOW) SDC_FILE=$(ROUTE_SDC) LIB_FILES="$(LIB_FILES) $(CLOCK_LIB_FILES)" VIEW_KIND=lib \
	  VIEW_NAME=$(DESIGN)_ss OUTPUT_VIEW=$@ $(OPENROAD) flow/views.tcl)

$(ECO1_DIR)/$(DESIGN)_ff.lib: $(ECO1_DIR)/6_final.odb | $(FF_LIB_FILES) $(CLOCK_FF_LIB_FILES)
	$(call eco1_stage,7_lib_ff,$(ECO1_VIEW_FLOW) SDC_FILE=$(ROUTE_SDC) LIB_FILES="$(FF_LIB_FILES) $(CLOCK_FF_LIB_FILES)" VIEW_KIND=lib \
	  VIEW_NAME=$(DESIGN)_ff OUTPUT_VIEW=$@ $(OPENROAD) flow/views.tcl)

$(ECO1_VIEW_DIR)/$(DESIGN)_func.sdc: $(ECO1_DIR)/6_final.odb $(FUNC_SDC) | $(LIB_FILES) $(FF_LIB_FILES) $(CLOCK_LIB_FILES) $(CLOCK_FF_LIB_FILES)
	@mkdir -p $(@D)
	$(call eco1_stage,7_sdc_func,$(ECO1_VIEW_FLOW) $(ROUTE_LIBS) SDC_FILE="$(FUNC_SDC)" VIEW_KIND=sdc OUTPUT_VIEW=$@ $(OPENROAD) flow/views.tcl)

$(ECO1_VIEW_DIR)/$(DESIGN)_shift.sdc: $(ECO1_DIR)/6_final.odb $(SHIFT_SDC) | $(LIB_FILES) $(FF_LIB_FILES) $(CLOCK_LIB_FILES) $(CLOCK_FF_LIB_FILES)
	@mkdir -p $(@D)
	$(call eco1_stage,7_sdc_shift,$(ECO1_VIEW_FLOW) $(ROUTE_LIBS) SDC_FILE="$(SHIFT_SDC)" VIEW_KIND=sdc OUTPUT_VIEW=$@ $(OPENROAD) flow/views.tcl)

$(ECO1_VIEW_DIR)/$(DESIGN).gds: $(ECO1_DIR)/6_final.gds
$(ECO1_VIEW_DIR)/$(DESIGN).v: $(ECO1_DIR)/6_final.v
$(ECO1_VIEW_DIR)/$(DESIGN).spef: $(ECO1_DIR)/6_final.spef
$(ECO1_VIEW_DIR)/$(DESIGN).lef: $(ECO1_DIR)/$(DESIGN).lef
$(ECO1_VIEW_DIR)/$(DESIGN)_ss.lib: $(ECO1_DIR)/$(DESIGN)_ss.lib
$(ECO1_VIEW_DIR)/$(DESIGN)_ff.lib: $(ECO1_DIR)/$(DESIGN)_ff.lib

$(filter-out %.sdc,$(ECO1_HANDOFF)):
	@mkdir -p $(@D)
	cp $< $@

eco1-views: $(ECO1_HANDOFF)

# OWN CHECKS OF RELEASE 1.1
# The release 1.0 checks, on the patched database, its netlist and views and the patched RTL.
eco1-own-checks:
	@status=0; \
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(ECO1_DIR)/6_final.v CHECK_DIR=$(ECO1_DIR)/checks || status=1; \
	$(MAKE) --no-print-directory check-xprop XPROP_RTL="$(ECO1_RTL)" CHECK_DIR=$(ECO1_DIR)/checks || status=1; \
	$(MAKE) --no-print-directory check-clocks MEASURE_DB=$(ECO1_DIR)/6_final.odb MEASURE_SPEF=$(ECO1_DIR)/6_final.spef || status=1; \
	$(MAKE) --no-print-directory check-views VIEW_DIR=$(ECO1_VIEW_DIR) VIEW_CHECK_LOG=$(ECO1_LOG)/check_views.log || status=1; \
	exit $$status
