# CLOCK AND AREA FIGURES
# Insertion delay, skew, gated share, SLVT share and utilization of one database at the
# slow corner. The database is no prerequisite, so that a measurement never starts the flow.
MEASURE_DB       ?= $(BUILD_DIR)/6_final.odb
MEASURE_SPEF     ?= $(BUILD_DIR)/6_final.spef
MEASURE_CASE_DIR ?= $(BUILD_DIR)/cases
MEASURE          = LIB_FILES="$(LIB_FILES) $(CLOCK_LIB_FILES)" $(OPENROAD) scripts/clock_report.tcl

.PHONY: check-clocks check-clocks-case

# The clock tree's SLVT library is named in mk/route.mk, which make reads after this file,
# so it is made from inside the recipe.
check-clocks: | $(LIB_FILES)
	@$(MAKE) --no-print-directory $(CLOCK_LIB_FILES)
	MEASURE_DB=$(MEASURE_DB) MEASURE_SPEF=$(MEASURE_SPEF) $(MEASURE)

# The case puts the request FIFO storage of MEASURE_DB back on the free core clock, and
# passes only when the gated share then fails.
check-clocks-case: | $(LIB_FILES)
	@$(MAKE) --no-print-directory $(CLOCK_LIB_FILES)
	@mkdir -p $(MEASURE_CASE_DIR)
	INPUT_DB=$(MEASURE_DB) OUTPUT_DB=$(MEASURE_CASE_DIR)/free_fifo.odb $(OPENROAD) tests/cases/free_fifo.tcl
	@MEASURE_DB=$(MEASURE_CASE_DIR)/free_fifo.odb MEASURE_SPEF= $(MEASURE) > $(MEASURE_CASE_DIR)/free_fifo.log 2>&1; \
	status=$$?; \
	grep -E '^(GATED|FAIL|CHECK)' $(MEASURE_CASE_DIR)/free_fifo.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL gated_share' $(MEASURE_CASE_DIR)/free_fifo.log; then \
	  echo "case free_fifo: failed as it must"; \
	else \
	  echo "case free_fifo: the check did not fail on the gated share"; exit 1; \
	fi

# KNOWN RISK PATHS
# Worst setup slack of each merge path stage, of the bias decision and of each regional
# gate enable, on a routed database with its SPEF at the slow corner. RISK_GROUPS names
# a Tcl file that redefines register groups after the defaults.
RISK_DB     ?= $(MEASURE_DB)
RISK_SPEF   ?= $(MEASURE_SPEF)
RISK_GROUPS ?=

.PHONY: risk-paths

risk-paths: | $(LIB_FILES)
	@$(MAKE) --no-print-directory $(CLOCK_LIB_FILES)
	RISK_DB=$(RISK_DB) RISK_SPEF=$(RISK_SPEF) RISK_GROUPS=$(RISK_GROUPS) LIB_FILES="$(LIB_FILES) $(CLOCK_LIB_FILES)" \
	  $(OPENROAD) scripts/risk_paths.tcl

# RELEASE 1.1 ECO PICTURE
# The cells that the ECO added, highlighted in a 12 um window around the changed register.
ECO1_PICTURE ?= $(dir $(BUILD_DIR))eco1/pictures/eco_region.png

.PHONY: eco1-picture

eco1-picture: | $(LIB_FILES)
	@mkdir -p $(dir $(ECO1_PICTURE))
	INPUT_DB=$(dir $(BUILD_DIR))eco1/6_final.odb ECO_REGISTER=u_link_in.lnk_req_ready_reg IMAGE_FILE=$(ECO1_PICTURE) \
	  $(OPENROAD) flow/eco1_picture.tcl
