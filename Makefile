DESIGN       := hdmr
NUM_THREADS  ?= 4
BUILD_DIR    ?= build/$(DESIGN)
FLOW_DIR     := $(CURDIR)/flow

.DEFAULT_GOAL := ci-flow

include flow/config.mk
-include mk/*.mk

RTL_FILES      ?= $(sort $(wildcard rtl/*.v))
SDC_FILE       ?= constraints/func.sdc
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
EARLY_DB       ?= $(BUILD_DIR)/4_1_stitch.odb
CHECK_DB       ?= $(BUILD_DIR)/4_1_stitch.odb
DONT_USE_PLACE  = $(filter-out SDF*,$(DONT_USE))

export TOP := $(DESIGN)
export BUILD_DIR FLOW_DIR PLATFORM_DIR TECH_LEF SC_LEF MACRO_LEFS MACRO_LIBS LIB_FILES
export DONT_USE DONT_USE_PLACE TIEHI_CELL TIELO_CELL BUFFER_CELL SNOOP_ENTRIES RTL_FILES
export SITE TAP_CELL PLACE_DENSITY UTIL_BAND MIN_ROUTING_LAYER MAX_ROUTING_LAYER SDC_FILE
export QT_QPA_PLATFORM := offscreen

YOSYS    = yosys
# Python for the platform's helper scripts, which need only the standard library. A
# clean environment does not set PYTHON_EXE, and the KLayout technology step then tried
# to run the script itself (third full pass).
PYTHON_EXE ?= python3
OPENROAD = openroad -threads $(NUM_THREADS) -no_splash -exit
LOG      = $(BUILD_DIR)/logs

# CONTENT SIGNATURES
# A stage runs again only when the content of its inputs or its settings changes. Each
# signature file is rewritten only when its hash differs, so make's dates follow content.
define signature
$(BUILD_DIR)/sig/$(1).sig: $(2) FORCE
	@mkdir -p $$(@D) $(LOG)
	@{ echo '$(3)'; sha256sum $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs of $(1) changed"; fi
endef

.PHONY: FORCE
FORCE:

FLOW_COMMON = flow/config.mk flow/init.tcl

$(eval $(call signature,synth,$(RTL_FILES) flow/synth.tcl flow/unit_cells.py flow/config.mk,$(SNOOP_ENTRIES) $(DONT_USE) $(LIB_GROUPS)))
$(eval $(call signature,floorplan,$(BUILD_DIR)/1_synth.v flow/floorplan.tcl $(FLOW_COMMON),))
$(eval $(call signature,pdn,$(BUILD_DIR)/2_1_floorplan.odb flow/pdn.tcl $(FLOW_COMMON),))
$(eval $(call signature,scan,$(BUILD_DIR)/2_2_pdn.odb flow/scan_swap.tcl $(FLOW_COMMON),))
$(eval $(call signature,place,$(BUILD_DIR)/2_3_scan.odb flow/place.tcl flow/report.tcl $(SDC_FILE) $(FLOW_COMMON),$(PLACE_DENSITY) $(DONT_USE_PLACE)))
$(eval $(call signature,repair,$(BUILD_DIR)/3_1_place.odb flow/repair.tcl flow/report.tcl $(SDC_FILE) $(FLOW_COMMON),$(DONT_USE_PLACE)))
$(eval $(call signature,dplace,$(BUILD_DIR)/3_2_repair.odb flow/dplace.tcl flow/report.tcl $(SDC_FILE) $(FLOW_COMMON),))

# LIBRARIES
$(LIB_DIR)/%.lib: $(LIB_SOURCE_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(LIB_DIR)/%.lib: $(LIB_SOURCE_DIR)/%.lib
	@mkdir -p $(@D)
	cp $< $@

# STAGES
# $(call stage,NAME,COMMAND): run one stage with its log, print its time and its figures.
define stage
	@start=$$(date +%s); \
	$(2) > $(LOG)/$(1).log 2>&1 || { tail -n 20 $(LOG)/$(1).log; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(LOG)/$(1).time
	@grep -hE '^(OUTLINE|MACROS|SCAN swapped|FIGURE)' $(LOG)/$(1).log || true
endef

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/sig/synth.sig | $(LIB_FILES)
	$(call stage,1_synth,SYNTH_NETLIST=$@.tmp $(YOSYS) -c flow/synth.tcl)
	python3 flow/unit_cells.py $(BUILD_DIR)/synth_hierarchy.json $(DESIGN) | tee $(BUILD_DIR)/synth_units.txt
	@mv $@.tmp $@

$(BUILD_DIR)/2_1_floorplan.odb: $(BUILD_DIR)/sig/floorplan.sig | $(LIB_FILES)
	$(call stage,2_1_floorplan,SYNTH_NETLIST=$(BUILD_DIR)/1_synth.v OUTPUT_DB=$@ $(OPENROAD) flow/floorplan.tcl)

$(BUILD_DIR)/2_2_pdn.odb: $(BUILD_DIR)/sig/pdn.sig | $(LIB_FILES)
	$(call stage,2_2_pdn,INPUT_DB=$(BUILD_DIR)/2_1_floorplan.odb OUTPUT_DB=$@ $(OPENROAD) flow/pdn.tcl)

$(BUILD_DIR)/2_3_scan.odb: $(BUILD_DIR)/sig/scan.sig | $(LIB_FILES)
	$(call stage,2_3_scan,INPUT_DB=$(BUILD_DIR)/2_2_pdn.odb OUTPUT_DB=$@ SCAN_REPORT=$(BUILD_DIR)/scan_swap.rpt $(OPENROAD) flow/scan_swap.tcl)

$(BUILD_DIR)/3_1_place.odb: $(BUILD_DIR)/sig/place.sig | $(LIB_FILES)
	$(call stage,3_1_place,INPUT_DB=$(BUILD_DIR)/2_3_scan.odb OUTPUT_DB=$@ $(OPENROAD) flow/place.tcl)

$(BUILD_DIR)/3_2_repair.odb: $(BUILD_DIR)/sig/repair.sig | $(LIB_FILES)
	$(call stage,3_2_repair,INPUT_DB=$(BUILD_DIR)/3_1_place.odb OUTPUT_DB=$@ $(OPENROAD) flow/repair.tcl)

$(BUILD_DIR)/3_3_dplace.odb: $(BUILD_DIR)/sig/dplace.sig | $(LIB_FILES)
	$(call stage,3_3_dplace,INPUT_DB=$(BUILD_DIR)/3_2_repair.odb OUTPUT_DB=$@ REPORT_DIR=$(BUILD_DIR)/reports $(OPENROAD) flow/dplace.tcl)

# TARGETS
.PHONY: synth floorplan pdn scan place repair dplace pictures check-floorplan early ci-flow clean-flow

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_1_floorplan.odb
pdn: $(BUILD_DIR)/2_2_pdn.odb
scan: $(BUILD_DIR)/2_3_scan.odb
place: $(BUILD_DIR)/3_1_place.odb
repair: $(BUILD_DIR)/3_2_repair.odb
dplace: $(BUILD_DIR)/3_3_dplace.odb

PICTURE_DB ?= $(BUILD_DIR)/3_3_dplace.odb
PICTURE_DIR ?= $(BUILD_DIR)/pictures
PICTURE_RESOLUTION ?= 0.25
pictures: $(PICTURE_DB)
	@mkdir -p $(PICTURE_DIR)
	INPUT_DB=$(PICTURE_DB) IMAGE_PREFIX=$(PICTURE_DIR)/$(basename $(notdir $(PICTURE_DB))) PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	  $(OPENROAD) flow/pictures.tcl > $(LOG)/pictures.log 2>&1 || (tail -n 20 $(LOG)/pictures.log; exit 1)
	@ls $(PICTURE_DIR)

check-floorplan: $(CHECK_DB)
	INPUT_DB=$(CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl

early: $(EARLY_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DB) --out build/signoff-early

# CI's flow half ends with the floorplan and scan chain check. The early sign-off run
# (make early) took 1,279 s of the 3,004 s of the clean-clone CI run of commit b292c7d,
# and the full sign-off run of make signoff repeats its three checks (constraints,
# exceptions, port budgets) on the routed database, so CI leaves it out.
ci-flow: stitch
	$(MAKE) --no-print-directory check-floorplan

clean-flow:
	rm -rf $(BUILD_DIR)/sig $(BUILD_DIR)/*.odb $(BUILD_DIR)/1_synth.v

# RELEASED BENCH
# The released bench is tb/ with eco/accept_test.patch, which adds the accept sequence to
# the bench and to its reference model. It is kept patched in a copy with the RTL, so that
# tb/ stays as it is, and the copy's design description names its files from the copy.
SRC_DIR ?= $(BUILD_DIR)/src

.PHONY: src

$(SRC_DIR)/patched: $(RTL_FILES) $(wildcard tb/*.sv) eco/accept_test.patch design.json
	@rm -rf $(SRC_DIR) && mkdir -p $(SRC_DIR)
	cp -r rtl tb $(SRC_DIR)/
	patch -p1 -d $(SRC_DIR) --no-backup-if-mismatch < eco/accept_test.patch
	sed -i 's|`include "tb/|`include "$(SRC_DIR)/tb/|' $(SRC_DIR)/tb/*.sv
	sed 's|build/hdmr/src/||' design.json > $(SRC_DIR)/design.json
	@touch $@

src: $(SRC_DIR)/patched

# HAND-OFF VIEW SIGNATURE
# The LEF, Liberty and SDC views are written again when the view script changes, as the
# stages are when theirs do.
$(eval $(call signature,views,flow/views.tcl,))
VIEW_WRITTEN = $(addprefix $(BUILD_DIR)/$(DESIGN),.lef _ss.lib _ff.lib) $(addprefix $(VIEW_DIR)/$(DESIGN),_func.sdc _shift.sdc)
$(VIEW_WRITTEN): $(BUILD_DIR)/sig/views.sig
