# CONTINUOUS INTEGRATION
# The function checks on the RTL and bench run beside the flow through scan stitching,
# which ends with the floorplan and scan chain check on the stitched placement. The
# early sign-off run (make early) is left out of CI, since it alone took 1,279 s and
# the full sign-off run repeats its checks on the routed database (see ci-flow).
.PHONY: ci ci-function

# The two halves share the 15 cores of the CI machine without oversubscribing it. The
# flow keeps the eight threads of the full runs, because a run repeats exactly only at the
# same count, and the function checks take the other seven.
CI_FUNCTION_JOBS ?= 7
CI_FLOW_THREADS  ?= 8
CI_LOG_DIR       ?= build/ci

# The release 1.1 and 1.2 configurations' lock, design and bench checks run on their
# patched copies, and the probes on the sources and on each copy, with the accept run among
# the copies' runs. The release 1.2 copy also runs the directed commit bench, and the gate
# cases must fail.
ci-function: eco1-src eco2-src
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_THREADS) --out build/signoff-ci || status=1; \
	signoff run $(ECO1_CONFIG) --only lock,design,bench -j $(NUM_THREADS) --out build/signoff-ci-eco1 || status=1; \
	signoff run $(ECO2_CONFIG) --only lock,design,bench -j $(NUM_THREADS) --out build/signoff-ci-eco2 || status=1; \
	$(MAKE) --no-print-directory -f mk/bench.mk bench-probe-both BENCH_JOBS=$(NUM_THREADS) BENCH_DIR=build/tb-ci \
	  BENCH_COPY=$(ECO1_SRC) || status=1; \
	$(MAKE) --no-print-directory -f mk/bench.mk bench-probe-copy BENCH_JOBS=$(NUM_THREADS) BENCH_DIR=build/tb-ci-eco2 \
	  BENCH_COPY=$(ECO2_SRC) || status=1; \
	$(MAKE) --no-print-directory -f mk/bench.mk bench-commit BENCH_JOBS=$(NUM_THREADS) BENCH_DIR=build/tb-ci-eco2 \
	  BENCH_SOURCE=$(ECO2_SRC) || status=1; \
	$(MAKE) --no-print-directory -f mk/bench.mk bench-gate-cases BENCH_JOBS=$(NUM_THREADS) BENCH_DIR=build/tb-ci-cases || status=1; \
	exit $$status

# Libraries are unpacked before the halves start. Each half writes its own log, which is
# printed whole when that half ends. Both run to the end, and CI fails if either fails.
ci: | $(LIB_FILES)
	@rm -rf $(CI_LOG_DIR) && mkdir -p $(CI_LOG_DIR)
	@start=$$(date +%s); \
	half() { \
	  $(MAKE) --no-print-directory ci-$$1 NUM_THREADS=$$2 > $(CI_LOG_DIR)/$$1.log 2>&1; code=$$?; \
	  { flock 9; echo "==== ci-$$1"; cat $(CI_LOG_DIR)/$$1.log; \
	    echo "==== ci-$$1: exit $$code after $$(( $$(date +%s) - start )) s"; } 9> $(CI_LOG_DIR)/print.lock; \
	  return $$code; \
	}; \
	half function $(CI_FUNCTION_JOBS) & function=$$!; \
	half flow $(CI_FLOW_THREADS) & flow=$$!; \
	echo "ci-function (-j $(CI_FUNCTION_JOBS)) and ci-flow ($(CI_FLOW_THREADS) threads) started, logs in $(CI_LOG_DIR)"; \
	status=0; \
	wait $$function || status=1; \
	wait $$flow || status=1; \
	echo "ci: $$(( $$(date +%s) - start )) s"; \
	exit $$status
