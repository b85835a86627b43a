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

# The probes and the directed benches run on the sources, with the released bench and its
# accept run read from the patched copy, and the cases must fail.
ci-function: src
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_THREADS) --out build/signoff-ci || status=1; \
	$(MAKE) --no-print-directory -f mk/bench.mk bench-probe BENCH_JOBS=$(NUM_THREADS) BENCH_DIR=build/tb-ci || status=1; \
	$(MAKE) --no-print-directory -f mk/bench.mk bench-commit BENCH_JOBS=$(NUM_THREADS) BENCH_DIR=build/tb-ci || status=1; \
	$(MAKE) --no-print-directory -f mk/bench.mk bench-install BENCH_JOBS=$(NUM_THREADS) BENCH_DIR=build/tb-ci || status=1; \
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
