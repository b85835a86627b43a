# Build and run the top-level testbench with Verilator, as the sign-off bench check does.
# Use from the project root: make -f mk/bench.mk bench, or bench-run BENCH_ARGS="+test=flips".
# A copy of the sources in another folder runs with BENCH_SOURCE=<folder>, and its runs are
# read from BENCH_DESIGN, which defaults to the design description of that folder.

BENCH_DIR     ?= build/tb
BENCH_JOBS    ?= 4
BENCH_PERIOD  ?= 1.0
BENCH_SOURCE  ?= .
BENCH_DESIGN  ?= $(BENCH_SOURCE)/design.json
VERILATOR     ?= verilator

# Paths of the design description, rooted at BENCH_SOURCE
bench_path = $(patsubst ./%,%,$(addprefix $(BENCH_SOURCE)/,$(1)))

design_field = $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); v=d$(1); print(" ".join(v) if isinstance(v, list) else v)' '$(BENCH_DESIGN)' 2>/dev/null)

BENCH_RTL     := $(call bench_path,$(or $(call design_field,["files"]),$(filter-out rtl/hdmr.v,$(patsubst $(BENCH_SOURCE)/%,%,$(wildcard $(BENCH_SOURCE)/rtl/*.v))) rtl/hdmr.v))
BENCH_FILES   := $(call bench_path,$(or $(call design_field,["bench"]["files"]),tb/hdmr_ref.sv tb/hdmr_tb.sv))
# A copy without its own models/ folder takes the macro models of this tree, which no ECO changes
BENCH_MODELS  := $(patsubst ./%,%,$(or $(wildcard $(BENCH_SOURCE)/models/*.v),$(wildcard models/*.v)))
BENCH_PROBE   := $(call bench_path,tb/hdmr_probe.sv)
# The gate probe reads the lookup macro clock gates, so it is bound only where they exist
BENCH_GATES   := $(shell grep -l g_macro_gate $(BENCH_SOURCE)/rtl/lookup.v 2>/dev/null)
BENCH_PROBES  ?= $(BENCH_PROBE) $(if $(BENCH_GATES),$(call bench_path,tb/hdmr_gate_probe.sv))
BENCH_BIN     := $(BENCH_DIR)/obj/Vhdmr_tb
BENCH_ICG     := $(BENCH_DIR)/icg_model.v

# Only the project's own description may fall back to the default runs. Any other file
# that yields no runs fails, so a copy never passes on runs it did not ask for.
BENCH_RUNS_DEFAULT := +test=workload +test=hostmix +test=flips +test=apb +test=backpressure +test=memburst \
                      +test=rst_core +test=rst_mem +test=rst_apb +test=ecc "+test=random +seed=1" "+test=random +seed=2"
BENCH_RUNS_READ    := import json,sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))
BENCH_DESIGN_OWN   := $(filter design.json ./design.json,$(BENCH_DESIGN))

.PHONY: bench bench-build bench-run bench-clean bench-probe bench-probe-copy bench-probe-both bench-commit bench-install bench-gate-cases

bench: bench-build
	@python3 -c '$(BENCH_RUNS_READ)' '$(BENCH_DESIGN)' 2>/dev/null > $(BENCH_DIR)/runs.txt; \
	if [ ! -s $(BENCH_DIR)/runs.txt ]; then \
	  if [ -z "$(BENCH_DESIGN_OWN)" ]; then echo "no bench runs read from $(BENCH_DESIGN)"; exit 1; fi; \
	  printf '%s\n' $(BENCH_RUNS_DEFAULT) > $(BENCH_DIR)/runs.txt; \
	fi
	@status=0; \
	while IFS= read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$name.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ "$$(grep -v '^- \|^PROBE ' $(BENCH_DIR)/$$name.log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $(BENCH_DIR)/$$name.log; then \
	    result=PASS; else result=FAIL; status=1; fi; \
	  printf '%-24s %s %6.2f s %s\n' "$$name" $$result $$seconds "$$(grep '^FIGURE \(device\|accept\)\|^PROBE gate_ticks' $(BENCH_DIR)/$$name.log | paste -sd ' ' -)"; \
	done < $(BENCH_DIR)/runs.txt; \
	exit $$status

bench-build: $(BENCH_BIN)

# PROBE
# The same runs with tb/hdmr_probe.sv bound into the RTL. It checks that no regional gated
# clock ticks once the ports have been quiet for 32 cycles, that a line read from a buffer
# is on lnk_rsp four core cycles later when the channel is free, and that the dispatch
# skid queue never overflows. The sign-off bench may read no internal signal, so the probe
# runs only here.
# Sources with the lookup macro clock gates also get tb/hdmr_gate_probe.sv, which checks
# every macro clock tick against the rule table of the held sets and every held output
# that a lookup uses against the macro contents. Its PROBE lines are not part of the verdict.
bench-probe:
	$(MAKE) -f mk/bench.mk bench BENCH_DIR=$(BENCH_DIR)/probe BENCH_FILES="$(BENCH_FILES) $(BENCH_PROBES)"

# PATCHED COPY
# A folder holding a patched copy of rtl/ and tb/, and models/ if they differ, with a
# design description that lists its runs. bench-probe-both probes the sources here and
# the copy, runs both to the end, and fails if either fails or cannot build.
BENCH_COPY        ?=
BENCH_COPY_DESIGN ?= $(BENCH_COPY)/design.json
BENCH_COPY_DIR    ?= $(BENCH_DIR)/copy

bench-probe-copy:
	@test -n "$(BENCH_COPY)" || { echo "BENCH_COPY names no folder"; exit 1; }
	@test -d "$(BENCH_COPY)/rtl" || { echo "$(BENCH_COPY) holds no rtl folder"; exit 1; }
	@test -s "$(BENCH_COPY_DESIGN)" || { echo "no design description $(BENCH_COPY_DESIGN)"; exit 1; }
	$(MAKE) -f mk/bench.mk bench-probe BENCH_SOURCE=$(BENCH_COPY) BENCH_DESIGN=$(BENCH_COPY_DESIGN) BENCH_DIR=$(BENCH_COPY_DIR)

bench-probe-both:
	@status=0; \
	echo "probe on the sources of $(CURDIR)"; \
	$(MAKE) -f mk/bench.mk bench-probe || status=1; \
	echo "probe on the copy in $(BENCH_COPY)"; \
	$(MAKE) -f mk/bench.mk bench-probe-copy || status=1; \
	exit $$status

# COMMIT BENCH
# A directed bench with its own top. A request to one set is the last lookup before the
# commit of an entry in another set, and the committed page must then go to the host.
BENCH_COMMIT     := $(call bench_path,tb/hdmr_commit_tb.sv)
BENCH_COMMIT_BIN := $(BENCH_DIR)/commit/Vhdmr_commit_tb

bench-commit: $(BENCH_COMMIT_BIN)
	@start=$$(date +%s.%N); \
	$(BENCH_COMMIT_BIN) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/commit/commit.log 2>&1; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	if [ "$$(grep -v '^- ' $(BENCH_DIR)/commit/commit.log | tail -n 1)" = "BENCH PASS" ] && \
	   ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $(BENCH_DIR)/commit/commit.log; then \
	  result=PASS; else result=FAIL; fi; \
	printf '%-24s %s %6.2f s\n' commit $$result $$seconds; \
	if [ $$result = FAIL ]; then grep '^ERROR' $(BENCH_DIR)/commit/commit.log | head -n 5; exit 1; fi

$(BENCH_COMMIT_BIN): $(BENCH_RTL) $(BENCH_COMMIT) $(wildcard $(BENCH_SOURCE)/tb/*.sv) $(BENCH_MODELS) $(BENCH_ICG)
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(BENCH_JOBS) \
	  --top-module hdmr_commit_tb -Mdir $(@D) -o Vhdmr_commit_tb -I$(BENCH_SOURCE) \
	  $(BENCH_MODELS) $(BENCH_ICG) $(BENCH_RTL) $(BENCH_COMMIT) > $(@D)/build.log 2>&1 \
	  || (tail -n 40 $(@D)/build.log; exit 1)

# INSTALL BENCH
# A directed bench with its own top. Prefetch and demand refills install into one set that
# still has invalid ways, and both entries must stay cached. Every set is then filled to four
# entries by demand misses, once on top of those entries and twice more after a core reset,
# and no entry may be lost. BENCH_INSTALL_ARGS passes plusargs such as +separate_sets.
BENCH_INSTALL      := $(call bench_path,tb/hdmr_install_tb.sv)
BENCH_INSTALL_BIN  := $(BENCH_DIR)/install/Vhdmr_install_tb
BENCH_INSTALL_ARGS ?=

bench-install: $(BENCH_INSTALL_BIN)
	@start=$$(date +%s.%N); \
	$(BENCH_INSTALL_BIN) $(BENCH_INSTALL_ARGS) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/install/install.log 2>&1; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	if [ "$$(grep -v '^- ' $(BENCH_DIR)/install/install.log | tail -n 1)" = "BENCH PASS" ] && \
	   ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $(BENCH_DIR)/install/install.log; then \
	  result=PASS; else result=FAIL; fi; \
	printf '%-24s %s %6.2f s\n' install $$result $$seconds; \
	grep '^case [123]:' $(BENCH_DIR)/install/install.log; \
	if [ $$result = FAIL ]; then grep '^ERROR' $(BENCH_DIR)/install/install.log | head -n 5; exit 1; fi

$(BENCH_INSTALL_BIN): $(BENCH_RTL) $(BENCH_INSTALL) $(wildcard $(BENCH_SOURCE)/tb/*.sv) $(BENCH_MODELS) $(BENCH_ICG)
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(BENCH_JOBS) \
	  --top-module hdmr_install_tb -Mdir $(@D) -o Vhdmr_install_tb -I$(BENCH_SOURCE) \
	  $(BENCH_MODELS) $(BENCH_ICG) $(BENCH_RTL) $(BENCH_INSTALL) > $(@D)/build.log 2>&1 \
	  || (tail -n 40 $(@D)/build.log; exit 1)

# CASES
# Each case builds a copy of the sources with one fault and passes only when its check
# fails on it: the gate probe on an install that keeps the bias held set, the commit bench
# on a tag gate without the commit read, and the install bench on an install way fixed
# when the refill starts.
bench-gate-cases:
	@status=0; \
	sh tests/cases/gate_install_keeps_held.sh $(BENCH_DIR)/gate_install_keeps_held || status=1; \
	sh tests/cases/gate_no_commit_read.sh $(BENCH_DIR)/gate_no_commit_read || status=1; \
	sh tests/cases/install_way_at_start.sh $(BENCH_DIR)/install_way_at_start || status=1; \
	exit $$status

bench-run: $(BENCH_BIN)
	$(BENCH_BIN) $(BENCH_ARGS) +period_ns=$(BENCH_PERIOD)

# Behavioural model of the kit clock-gate cell: latch open while the clock is low, AND on the output.
$(BENCH_ICG):
	@mkdir -p $(dir $@)
	@printf '%s\n' \
	  'module ICGx4_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);' \
	  '  reg enable_latch;' \
	  '  always_latch if (!CLK) enable_latch = ENA | SE;' \
	  '  assign GCLK = CLK & enable_latch;' \
	  'endmodule' > $@

# The bench includes tb/hdmr_ref.sv by a path from the project root. The include path
# names BENCH_SOURCE, which Verilator searches before the working folder, so a copy
# never picks up the reference model of this tree.
$(BENCH_BIN): $(BENCH_RTL) $(BENCH_FILES) $(wildcard $(BENCH_SOURCE)/tb/*.sv) $(BENCH_MODELS) $(BENCH_ICG)
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(BENCH_JOBS) \
	  --top-module hdmr_tb -Mdir $(BENCH_DIR)/obj -o Vhdmr_tb -I$(BENCH_SOURCE) \
	  $(BENCH_MODELS) $(BENCH_ICG) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -n 40 $(BENCH_DIR)/build.log; exit 1)

bench-clean:
	rm -rf $(BENCH_DIR)
