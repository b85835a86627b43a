# SCAN, CLOCK TREE, ROUTING AND FINISH
# This file is read ahead of the main Makefile's own definitions, so its prerequisites
# name their files directly and it keeps its own signature macro. Recipes are expanded
# late and use the main Makefile's stage macro and tool settings.

FF_LIB_FILES    = $(foreach group,$(subst _SS_,_FF_,$(LIB_GROUPS)),$(LIB_DIR)/asap7sc7p5t_$(group).lib)
ROUTE_SDC      ?= constraints/func.sdc
SHIFT_SDC      ?= constraints/shift.sdc
ROUTE_COMMON    = flow/config.mk flow/init.tcl flow/report.tcl mk/route.mk
# The release's routed database comes from 12 routing threads, and a route repeats exactly
# only at the same count. At 12 the detailed route and the ECO route each peaked at about
# 34 GB on the eighth full pass, so a second route beside either on a 47 GB machine runs
# out of memory.
DROUTE_THREADS ?= 12
GDS_FILES       = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
KLAYOUT_TECH    = $(BUILD_DIR)/klayout.lyt

# Timing repair after the tree, in ps.
CTS_SETUP_MARGIN ?= 20
CTS_HOLD_MARGIN  ?= 10

# CLOCK TREE CELLS
# The clock tree's buffers, the root muxes and the regional gates are SLVT, about a fifth
# faster than LVT, to keep insertion within its limit. The clock tree stage adds their
# libraries to the database; every other stage keeps SLVT cells out of repair.
CLOCK_LEF          = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
CLOCK_LIB_GROUPS   = INVBUF_SLVT_SS_nldm_220122 AO_SLVT_SS_nldm_211120 SEQ_SLVT_SS_nldm_220123
CLOCK_LIB_FILES    = $(foreach group,$(CLOCK_LIB_GROUPS),$(LIB_DIR)/asap7sc7p5t_$(group).lib)
CLOCK_FF_LIB_FILES = $(foreach group,$(subst _SS_,_FF_,$(CLOCK_LIB_GROUPS)),$(LIB_DIR)/asap7sc7p5t_$(group).lib)
ROUTE_LIBS         = LIB_FILES="$(LIB_FILES) $(CLOCK_LIB_FILES)" FF_LIB_FILES="$(FF_LIB_FILES) $(CLOCK_FF_LIB_FILES)"

export FF_LIB_FILES CLOCK_LEF SHIFT_SDC CTS_SETUP_MARGIN CTS_HOLD_MARGIN

define route_signature
$(BUILD_DIR)/sig/$(1).sig: $(2) FORCE
	@mkdir -p $$(@D) $$(LOG)
	@{ echo '$(3)'; sha256sum $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs of $(1) changed"; fi
endef

$(eval $(call route_signature,stitch,$(BUILD_DIR)/3_3_dplace.odb flow/scan_stitch.tcl $(ROUTE_SDC) $(ROUTE_COMMON),))
$(eval $(call route_signature,cts,$(BUILD_DIR)/4_1_stitch.odb flow/cts.tcl $(ROUTE_SDC) $(ROUTE_COMMON),$(CTS_SETUP_MARGIN) $(CTS_HOLD_MARGIN) $(CLOCK_LIB_GROUPS)))
$(eval $(call route_signature,groute,$(BUILD_DIR)/4_2_cts.odb flow/groute.tcl $(ROUTE_SDC) $(SHIFT_SDC) $(ROUTE_COMMON),))
$(eval $(call route_signature,droute,$(BUILD_DIR)/5_1_groute.odb flow/droute.tcl $(ROUTE_SDC) $(ROUTE_COMMON),$(DROUTE_THREADS)))
$(eval $(call route_signature,eco,$(BUILD_DIR)/5_2_droute.odb flow/eco.tcl flow/eco_extract.tcl flow/eco_route.py flow/eco_route.sh flow/eco_check.tcl $(ROUTE_SDC) $(SHIFT_SDC) $(ROUTE_COMMON),$(DROUTE_THREADS)))
$(eval $(call route_signature,finish,$(BUILD_DIR)/5_3_eco.odb flow/finish.tcl $(ROUTE_SDC) $(SHIFT_SDC) $(ROUTE_COMMON),))
$(eval $(call route_signature,gds,$(BUILD_DIR)/6_final.def $(GDS_FILES) mk/route.mk,$(MACRO_LEFS)))

# STAGES
$(BUILD_DIR)/4_1_stitch.odb: $(BUILD_DIR)/sig/stitch.sig | $(LIB_FILES)
	$(call stage,4_1_stitch,INPUT_DB=$(BUILD_DIR)/3_3_dplace.odb OUTPUT_DB=$@ SDC_FILE=$(ROUTE_SDC) SCAN_REPORT=$(BUILD_DIR)/scan_chains.rpt $(OPENROAD) flow/scan_stitch.tcl)
	@grep -h '^SCAN' $(LOG)/4_1_stitch.log || true

$(BUILD_DIR)/4_2_cts.odb: $(BUILD_DIR)/sig/cts.sig | $(LIB_FILES) $(FF_LIB_FILES) $(CLOCK_LIB_FILES) $(CLOCK_FF_LIB_FILES)
	$(call stage,4_2_cts,$(ROUTE_LIBS) INPUT_DB=$(BUILD_DIR)/4_1_stitch.odb OUTPUT_DB=$@ SDC_FILE=$(ROUTE_SDC) REPORT_DIR=$(BUILD_DIR)/reports $(OPENROAD) flow/cts.tcl)

$(BUILD_DIR)/5_1_groute.odb: $(BUILD_DIR)/sig/groute.sig | $(LIB_FILES) $(FF_LIB_FILES) $(CLOCK_LIB_FILES) $(CLOCK_FF_LIB_FILES)
	$(call stage,5_1_groute,$(ROUTE_LIBS) INPUT_DB=$(BUILD_DIR)/4_2_cts.odb OUTPUT_DB=$@ SDC_FILE=$(ROUTE_SDC) REPORT_DIR=$(BUILD_DIR)/reports $(OPENROAD) flow/groute.tcl)

$(BUILD_DIR)/5_2_droute.odb: $(BUILD_DIR)/sig/droute.sig | $(LIB_FILES) $(FF_LIB_FILES) $(CLOCK_LIB_FILES) $(CLOCK_FF_LIB_FILES)
	$(call stage,5_2_droute,$(ROUTE_LIBS) INPUT_DB=$(BUILD_DIR)/5_1_groute.odb OUTPUT_DB=$@ SDC_FILE=$(ROUTE_SDC) REPORT_DIR=$(BUILD_DIR)/reports \
	  openroad -threads $(DROUTE_THREADS) -no_splash -exit flow/droute.tcl)

# The ECO repairs slew and hold on the extracted routed database (flow/eco.tcl) and routes
# the whole patched database again (flow/eco_route.sh). A global route gives guides to the
# nets that the edit changed, every other net keeps the global-route stage's guides, and
# the detailed router routes every net as an ordinary one. A net left without wires fails
# the stage, since the router gives no marker for a net that has no guides. The check
# then times the result (flow/eco_check.tcl).
$(BUILD_DIR)/5_3_eco.odb: $(BUILD_DIR)/sig/eco.sig | $(LIB_FILES) $(FF_LIB_FILES) $(CLOCK_LIB_FILES) $(CLOCK_FF_LIB_FILES)
	$(call stage,5_3_eco_edit,$(ROUTE_LIBS) INPUT_DB=$(BUILD_DIR)/5_2_droute.odb ECO_DIR=$(BUILD_DIR)/eco SDC_FILE=$(ROUTE_SDC) \
	  REPORT_DIR=$(BUILD_DIR)/reports $(OPENROAD) flow/eco.tcl)
	$(call stage,5_3_eco_route,ECO_DEF_IN=$(BUILD_DIR)/eco/patched.def ECO_DB_IN=$(BUILD_DIR)/eco/patched.odb \
	  ECO_NETS=$(BUILD_DIR)/eco/nets.txt ECO_CELLS=$(BUILD_DIR)/eco/cells.txt ECO_DRC=$(BUILD_DIR)/reports/eco_drc.rpt ECO_GUIDES=$(BUILD_DIR)/eco/guides.txt \
	  ECO_THREADS=$(DROUTE_THREADS) ECO_MORE_NETS=$(BUILD_DIR)/eco/more_nets.txt OUTPUT_DB=$@.partial sh flow/eco_route.sh)
	$(call stage,5_3_eco_check,$(ROUTE_LIBS) INPUT_DB=$@.partial SDC_FILE=$(ROUTE_SDC) REPORT_DIR=$(BUILD_DIR)/reports \
	  $(OPENROAD) flow/eco_check.tcl)
	@mv $@.partial $@

# finish writes the DEF and the netlist beside the database.
$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/sig/finish.sig | $(LIB_FILES) $(FF_LIB_FILES) $(CLOCK_LIB_FILES) $(CLOCK_FF_LIB_FILES)
	$(call stage,6_final,$(ROUTE_LIBS) INPUT_DB=$(BUILD_DIR)/5_3_eco.odb OUTPUT_DB=$@ OUTPUT_DEF=$(BUILD_DIR)/6_final.def \
	  OUTPUT_NETLIST=$(BUILD_DIR)/6_final.v SDC_FILE=$(ROUTE_SDC) REPORT_DIR=$(BUILD_DIR)/reports $(OPENROAD) flow/finish.tcl)
$(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.v: $(BUILD_DIR)/6_final.odb

# GDS
# KLayout finds the LEF files relative to the DEF's folder, so the technology file is
# written for build/hdmr. The SRAM views have no layout and stay empty cells.
$(KLAYOUT_TECH): $(PLATFORM_DIR)/KLayout/asap7.lyt mk/route.mk
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(SC_LEF) $(CLOCK_LEF) $(MACRO_LEFS) --reference-dir $(BUILD_DIR)

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/sig/gds.sig $(KLAYOUT_TECH)
	@start=$$(date +%s); \
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD_DIR)/6_final.def \
	  -rd in_files="$(GDS_FILES)" -rd seal_file="" -rd out_file=$(@:.gds=.partial.gds) -rd tech_file=$(KLAYOUT_TECH) -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LOG)/6_gds.log 2>&1 || { tail -n 20 $(LOG)/6_gds.log; rm -f $(@:.gds=.partial.gds); exit 1; }; \
	echo "6_gds: $$(( $$(date +%s) - start )) s" | tee $(LOG)/6_gds.time
	@grep -E 'ERROR|WARNING' $(LOG)/6_gds.log || true
	@mv $(@:.gds=.partial.gds) $@

# TARGETS
.PHONY: stitch cts groute droute eco finish gds layout

stitch: $(BUILD_DIR)/4_1_stitch.odb
cts: $(BUILD_DIR)/4_2_cts.odb
groute: $(BUILD_DIR)/5_1_groute.odb
droute: $(BUILD_DIR)/5_2_droute.odb
eco: $(BUILD_DIR)/5_3_eco.odb
finish: $(BUILD_DIR)/6_final.odb
gds: $(BUILD_DIR)/6_final.gds
layout: stitch cts groute droute eco finish gds
