# RELEASE 1.2 FUNCTIONAL ECO
# Lookup macro clock gating. The release 1.1 patches and eco/lookup_gate.patch are
# applied to a copy of the RTL and the bench, the copy is synthesized with the flow's own
# script, and the change is made on the release 1.1 final database (flow/eco2.py).
# rtl/ stays as release 1.0 and build/eco1 as release 1.1.
ECO2_DIR         ?= $(dir $(BUILD_DIR))eco2
ECO2_SRC          = $(ECO2_DIR)/src
ECO2_PATCHES     ?= $(ECO1_PATCHES) eco/lookup_gate.patch
ECO2_CONFIG      ?= signoff/hdmr_eco2.toml
ECO2_DESIGN      ?= eco/design_eco2.json
ECO2_SIGNOFF_OUT ?= $(dir $(BUILD_DIR))signoff-eco2
ECO2_VIEW_DIR    ?= $(ECO2_DIR)/views
ECO2_RTL          = $(addprefix $(ECO2_SRC)/,$(sort $(wildcard rtl/*.v)))
ECO2_LOG          = $(ECO2_DIR)/logs
ECO2_KLAYOUT_TECH = $(ECO2_DIR)/klayout.lyt

define eco2_signature
$(ECO2_DIR)/sig/$(1).sig: $(2) FORCE
	@mkdir -p $$(@D) $(ECO2_LOG)
	@{ echo '$(3)'; sha256sum $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs of eco2 $(1) changed"; fi
endef

define eco2_stage
	@start=$$(date +%s); \
	$(2) > $(ECO2_LOG)/$(1).log 2>&1 || { tail -n 20 $(ECO2_LOG)/$(1).log; exit 1; }; \
	echo "eco2 $(1): $$(( $$(date +%s) - start )) s" | tee $(ECO2_LOG)/$(1).time
	@grep -hE '^(FIGURE|ECO2 (gate|held|cone|hold|new cells|placed|leaf))' $(ECO2_LOG)/$(1).log || true
endef

.PHONY: eco2-src eco2-synth eco2

# PATCHED COPY
$(eval $(call eco2_signature,src,$(sort $(wildcard rtl/*.v)) $(wildcard tb/*.sv) $(ECO2_PATCHES) $(ECO2_DESIGN) mk/eco2/eco2.mk,))

$(ECO2_SRC)/patched: $(ECO2_DIR)/sig/src.sig
	@rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -r rtl tb $(ECO2_SRC)/
	@for patch in $(ECO2_PATCHES); do \
	  echo "patch $$patch"; patch -p1 -d $(ECO2_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	sed -i 's|`include "tb/|`include "$(ECO2_SRC)/tb/|' $(ECO2_SRC)/tb/*.sv
	sed -e 's|$(ECO2_SRC)/||' -e 's|build/eco2/src/||' $(ECO2_DESIGN) > $(ECO2_SRC)/design.json
	@touch $@

$(ECO2_RTL): $(ECO2_SRC)/patched

eco2-src: $(ECO2_SRC)/patched

# SYNTHESIS
$(eval $(call eco2_signature,synth,$(ECO2_RTL) flow/synth.tcl flow/config.mk,$(SNOOP_ENTRIES) $(DONT_USE) $(LIB_GROUPS)))

$(ECO2_DIR)/1_synth.v: $(ECO2_DIR)/sig/synth.sig | $(LIB_FILES)
	$(call eco2_stage,1_synth,RTL_FILES="$(ECO2_RTL)" BUILD_DIR=$(ECO2_DIR) SYNTH_NETLIST=$@.tmp $(YOSYS) -c flow/synth.tcl)
	$(YOSYS) -q -p "$(foreach lib,$(LIB_FILES) $(MACRO_LIBS),read_liberty -lib $(lib);) read_verilog $@.tmp; write_json $(ECO2_DIR)/1_synth.json"
	@mv $@.tmp $@

eco2-synth: $(ECO2_DIR)/1_synth.v

# EDIT AND ROUTE
# The gate masters tried for each macro feed buffer, in the SLVT flavour of the regional
# gates. The one nearest the buffer's arrival is kept. In the first trial ICGx1 to ICGx3
# arrived 23 to 91 ps late, so they are no longer tried.
ECO2_GATE_SIZES ?= ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL ICGx6p67DC_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL

$(eval $(call eco2_signature,edit,$(ECO1_DIR)/6_final.odb $(ECO1_DIR)/6_final.spef $(ECO2_DIR)/1_synth.v flow/eco2.py $(ROUTE_SDC) mk/eco2/eco2.mk flow/config.mk,$(ECO2_GATE_SIZES) $(DROUTE_THREADS)))

$(ECO2_DIR)/5_eco2.odb: $(ECO2_DIR)/sig/edit.sig | $(LIB_FILES) $(FF_LIB_FILES) $(CLOCK_LIB_FILES) $(CLOCK_FF_LIB_FILES)
	$(call eco2_stage,5_eco2,$(ROUTE_LIBS) INPUT_DB=$(ECO1_DIR)/6_final.odb ECO_REFERENCE_SPEF=$(ECO1_DIR)/6_final.spef ECO_NETLIST_JSON=$(ECO2_DIR)/1_synth.json \
	  ECO_GATE_SIZES="$(ECO2_GATE_SIZES)" ECO_DIR=$(ECO2_DIR)/eco SDC_FILE=$(ROUTE_SDC) ECO_THREADS=$(DROUTE_THREADS) \
	  OUTPUT_DB=$@.partial openroad -python -no_splash -exit flow/eco2.py)
	@mv $@.partial $@

# FINISH AND GDS
$(eval $(call eco2_signature,finish,$(ECO2_DIR)/5_eco2.odb flow/finish.tcl $(ROUTE_SDC) $(SHIFT_SDC) flow/config.mk flow/init.tcl flow/report.tcl,))

$(ECO2_DIR)/6_final.odb: $(ECO2_DIR)/sig/finish.sig | $(LIB_FILES) $(FF_LIB_FILES) $(CLOCK_LIB_FILES) $(CLOCK_FF_LIB_FILES)
	$(call eco2_stage,6_final,$(ROUTE_LIBS) INPUT_DB=$(ECO2_DIR)/5_eco2.odb OUTPUT_DB=$@ OUTPUT_DEF=$(ECO2_DIR)/6_final.def \
	  OUTPUT_NETLIST=$(ECO2_DIR)/6_final.v SDC_FILE=$(ROUTE_SDC) REPORT_DIR=$(ECO2_DIR)/reports $(OPENROAD) flow/finish.tcl)
$(ECO2_DIR)/6_final.def $(ECO2_DIR)/6_final.v $(ECO2_DIR)/6_final.spef: $(ECO2_DIR)/6_final.odb

$(ECO2_KLAYOUT_TECH): $(PLATFORM_DIR)/KLayout/asap7.lyt mk/eco2/eco2.mk
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(SC_LEF) $(CLOCK_LEF) $(MACRO_LEFS) --reference-dir $(ECO2_DIR)

$(eval $(call eco2_signature,gds,$(ECO2_DIR)/6_final.def $(GDS_FILES) mk/eco2/eco2.mk,$(MACRO_LEFS)))

$(ECO2_DIR)/6_final.gds: $(ECO2_DIR)/sig/gds.sig $(ECO2_KLAYOUT_TECH)
	@start=$$(date +%s); \
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(ECO2_DIR)/6_final.def \
	  -rd in_files="$(GDS_FILES)" -rd seal_file="" -rd out_file=$(@:.gds=.partial.gds) -rd tech_file=$(ECO2_KLAYOUT_TECH) -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO2_LOG)/6_gds.log 2>&1 || { tail -n 20 $(ECO2_LOG)/6_gds.log; rm -f $(@:.gds=.partial.gds); exit 1; }; \
	echo "eco2 6_gds: $$(( $$(date +%s) - start )) s" | tee $(ECO2_LOG)/6_gds.time
	@mv $(@:.gds=.partial.gds) $@

eco2: $(ECO2_DIR)/6_final.gds

# HAND-OFF VIEWS OF RELEASE 1.2
ECO2_VIEW_FLOW = INPUT_DB=$(ECO2_DIR)/6_final.odb INPUT_SPEF=$(ECO2_DIR)/6_final.spef
ECO2_HANDOFF   = $(addprefix $(ECO2_VIEW_DIR)/$(DESIGN),.gds .lef _ss.lib _ff.lib .v .spef _func.sdc _shift.sdc)

$(ECO2_DIR)/$(DESIGN).lef: $(ECO2_DIR)/6_final.odb
	$(call eco2_stage,7_lef,$(ECO2_VIEW_FLOW) SDC_FILE=$(ROUTE_SDC) VIEW_KIND=lef OUTPUT_VIEW=$@ $(OPENROAD) flow/views.tcl)

$(ECO2_DIR)/$(DESIGN)_ss.lib: $(ECO2_DIR)/6_final.odb | $(CLOCK_LIB_FILES)
	$(call eco2_stage,7_lib_ss,$(ECO2_VIEW_FLOW) SDC_FILE=$(ROUTE_SDC) LIB_FILES="$(LIB_FILES) $(CLOCK_LIB_FILES)" VIEW_KIND=lib \
	  VIEW_NAME=$(DESIGN)_ss OUTPUT_VIEW=$@ $(OPENROAD) flow/views.tcl)

$(ECO2_DIR)/$(DESIGN)_ff.lib: $(ECO2_DIR)/6_final.odb | $(FF_LIB_FILES) $(CLOCK_FF_LIB_FILES)
	$(call eco2_stage,7_lib_ff,$(ECO2_VIEW_FLOW) SDC_FILE=$(ROUTE_SDC) LIB_FILES="$(FF_LIB_FILES) $(CLOCK_FF_LIB_FILES)" VIEW_KIND=lib \
	  VIEW_NAME=$(DESIGN)_ff OUTPUT_VIEW=$@ $(OPENROAD) flow/views.tcl)

$(ECO2_VIEW_DIR)/$(DESIGN)_func.sdc: $(ECO2_DIR)/6_final.odb $(FUNC_SDC) | $(LIB_FILES) $(FF_LIB_FILES) $(CLOCK_LIB_FILES) $(CLOCK_FF_LIB_FILES)
	@mkdir -p $(@D)
	$(call eco2_stage,7_sdc_func,$(ECO2_VIEW_FLOW) $(ROUTE_LIBS) SDC_FILE="$(FUNC_SDC)" VIEW_KIND=sdc OUTPUT_VIEW=$@ $(OPENROAD) flow/views.tcl)

$(ECO2_VIEW_DIR)/$(DESIGN)_shift.sdc: $(ECO2_DIR)/6_final.odb $(SHIFT_SDC) | $(LIB_FILES) $(FF_LIB_FILES) $(CLOCK_LIB_FILES) $(CLOCK_FF_LIB_FILES)
	@mkdir -p $(@D)
	$(call eco2_stage,7_sdc_shift,$(ECO2_VIEW_FLOW) $(ROUTE_LIBS) SDC_FILE="$(SHIFT_SDC)" VIEW_KIND=sdc OUTPUT_VIEW=$@ $(OPENROAD) flow/views.tcl)

$(ECO2_VIEW_DIR)/$(DESIGN).gds: $(ECO2_DIR)/6_final.gds
$(ECO2_VIEW_DIR)/$(DESIGN).v: $(ECO2_DIR)/6_final.v
$(ECO2_VIEW_DIR)/$(DESIGN).spef: $(ECO2_DIR)/6_final.spef
$(ECO2_VIEW_DIR)/$(DESIGN).lef: $(ECO2_DIR)/$(DESIGN).lef
$(ECO2_VIEW_DIR)/$(DESIGN)_ss.lib: $(ECO2_DIR)/$(DESIGN)_ss.lib
$(ECO2_VIEW_DIR)/$(DESIGN)_ff.lib: $(ECO2_DIR)/$(DESIGN)_ff.lib

$(filter-out %.sdc,$(ECO2_HANDOFF)):
	@mkdir -p $(@D)
	cp $< $@

.PHONY: eco2-views eco2-check-views eco2-own-checks

eco2-views: $(ECO2_HANDOFF)

# OWN CHECKS OF RELEASE 1.2
# The release 1.0 checks on the release 1.2 database, netlist, views and patched RTL, with
# the release 1.1 database as the reference of the macro clock-pin arrivals.
eco2-own-checks:
	@status=0; \
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(ECO2_DIR)/6_final.v CHECK_DIR=$(ECO2_DIR)/checks || status=1; \
	$(MAKE) --no-print-directory check-xprop XPROP_RTL="$(ECO2_RTL)" CHECK_DIR=$(ECO2_DIR)/checks || status=1; \
	$(MAKE) --no-print-directory check-clocks MEASURE_DB=$(ECO2_DIR)/6_final.odb MEASURE_SPEF=$(ECO2_DIR)/6_final.spef \
	  MEASURE_REFERENCE_DB=$(ECO1_DIR)/6_final.odb MEASURE_REFERENCE_SPEF=$(ECO1_DIR)/6_final.spef || status=1; \
	$(MAKE) --no-print-directory risk-paths RISK_DB=$(ECO2_DIR)/6_final.odb RISK_SPEF=$(ECO2_DIR)/6_final.spef || status=1; \
	$(MAKE) --no-print-directory check-views VIEW_DIR=$(ECO2_VIEW_DIR) VIEW_CHECK_LOG=$(ECO2_LOG)/check_views.log || status=1; \
	exit $$status
