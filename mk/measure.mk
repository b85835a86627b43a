# CLOCK AND AREA FIGURES
# Insertion delay, skew, gated share, SLVT share, utilization and the lookup macro clock-pin
# arrivals of one database at the slow corner. The database is no prerequisite, so that a
# measurement never starts the flow. With MEASURE_REFERENCE_DB, the reference database is
# measured first, and its macro arrivals are printed beside those of MEASURE_DB.
MEASURE_DB       ?= $(BUILD_DIR)/6_final.odb
MEASURE_SPEF     ?= $(BUILD_DIR)/6_final.spef
MEASURE_CASE_DIR ?= $(BUILD_DIR)/cases
MEASURE          = LIB_FILES="$(LIB_FILES) $(CLOCK_LIB_FILES)" $(OPENROAD) scripts/clock_report.tcl

MEASURE_REFERENCE_DB       ?=
MEASURE_REFERENCE_SPEF     ?=
MEASURE_REFERENCE_ARRIVALS ?= $(dir $(MEASURE_DB))reports/reference_macro_clocks.txt

.PHONY: check-clocks check-clocks-case check-clocks-macro-case

# The clock tree's SLVT library is named in mk/route.mk, which make reads after this file,
# so it is made from inside the recipe.
check-clocks: | $(LIB_FILES)
	@$(MAKE) --no-print-directory $(CLOCK_LIB_FILES)
ifneq ($(MEASURE_REFERENCE_DB),)
	@mkdir -p $(dir $(MEASURE_REFERENCE_ARRIVALS))
	@rm -f $(MEASURE_REFERENCE_ARRIVALS)
	MEASURE_DB=$(MEASURE_REFERENCE_DB) MEASURE_SPEF=$(MEASURE_REFERENCE_SPEF) \
	  MEASURE_WRITE_ARRIVALS=$(MEASURE_REFERENCE_ARRIVALS) MEASURE_REFERENCE_ARRIVALS= $(MEASURE)
	MEASURE_DB=$(MEASURE_DB) MEASURE_SPEF=$(MEASURE_SPEF) \
	  MEASURE_WRITE_ARRIVALS= MEASURE_REFERENCE_ARRIVALS=$(MEASURE_REFERENCE_ARRIVALS) $(MEASURE)
else
	MEASURE_DB=$(MEASURE_DB) MEASURE_SPEF=$(MEASURE_SPEF) MEASURE_WRITE_ARRIVALS= MEASURE_REFERENCE_ARRIVALS= $(MEASURE)
endif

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

# The case takes the clock off the first tag macro of MEASURE_DB and measures it against
# an empty reference file, and passes only when both the macro and the reference fail.
check-clocks-macro-case: | $(LIB_FILES)
	@$(MAKE) --no-print-directory $(CLOCK_LIB_FILES)
	@mkdir -p $(MEASURE_CASE_DIR)
	INPUT_DB=$(MEASURE_DB) OUTPUT_DB=$(MEASURE_CASE_DIR)/unclocked_tag.odb $(OPENROAD) tests/cases/unclocked_tag.tcl
	@: > $(MEASURE_CASE_DIR)/empty_reference.txt
	@MEASURE_DB=$(MEASURE_CASE_DIR)/unclocked_tag.odb MEASURE_SPEF= MEASURE_WRITE_ARRIVALS= \
	  MEASURE_REFERENCE_ARRIVALS=$(MEASURE_CASE_DIR)/empty_reference.txt $(MEASURE) > $(MEASURE_CASE_DIR)/unclocked_tag.log 2>&1; \
	status=$$?; \
	grep -E '^(MACRO|FAIL|CHECK)' $(MEASURE_CASE_DIR)/unclocked_tag.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL lookup_macros' $(MEASURE_CASE_DIR)/unclocked_tag.log \
	  && grep -q '^FAIL reference' $(MEASURE_CASE_DIR)/unclocked_tag.log; then \
	  echo "case unclocked_tag: failed as it must"; \
	else \
	  echo "case unclocked_tag: the check did not fail on the macro and the reference"; exit 1; \
	fi

# KNOWN RISK PATHS
# Worst setup slack of each merge path stage, of the bias decision and of every clock gate
# enable (a regional gate by its region, any other gate by its name), on a routed database
# with its SPEF at the slow corner. RISK_GROUPS names a Tcl file that redefines register
# groups after the defaults.
RISK_DB     ?= $(MEASURE_DB)
RISK_SPEF   ?= $(MEASURE_SPEF)
RISK_GROUPS ?=
RISK        = LIB_FILES="$(LIB_FILES) $(CLOCK_LIB_FILES)" $(OPENROAD) scripts/risk_paths.tcl

.PHONY: risk-paths risk-paths-case

risk-paths: | $(LIB_FILES)
	@$(MAKE) --no-print-directory $(CLOCK_LIB_FILES)
	RISK_DB=$(RISK_DB) RISK_SPEF=$(RISK_SPEF) RISK_GROUPS=$(RISK_GROUPS) $(RISK)

# The case reads the constraints with a two-cycle setup on the tag macro gate enables, and
# passes only when the check then fails on those gates. RISK_DB must have macro gates.
risk-paths-case: | $(LIB_FILES)
	@$(MAKE) --no-print-directory $(CLOCK_LIB_FILES)
	@mkdir -p $(MEASURE_CASE_DIR)
	@RISK_DB=$(RISK_DB) RISK_SPEF=$(RISK_SPEF) RISK_GROUPS= SDC_FILE=tests/cases/macro_gate_multicycle.sdc \
	  $(RISK) > $(MEASURE_CASE_DIR)/macro_gate_multicycle.log 2>&1; \
	status=$$?; \
	grep -E '^(GATES|RISK gate|CHECK)' $(MEASURE_CASE_DIR)/macro_gate_multicycle.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL gate .*u_tag_gate.* exception' $(MEASURE_CASE_DIR)/macro_gate_multicycle.log; then \
	  echo "case macro_gate_multicycle: failed as it must"; \
	else \
	  echo "case macro_gate_multicycle: the check did not fail on a tag macro gate"; exit 1; \
	fi
