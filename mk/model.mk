# MURPHI MODELS
# The verifiers run one after the other, each with four threads. A verifier
# that reports an error, exits abnormally or runs past the time limit fails
# the target.
MODEL_NAMES := messages pipeline
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

.PHONY: model model-case

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%)
	@for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -A 2 "State Space Explored" $(MODEL_BUILD)/$$name.log | tail -n 1; \
	  echo "  $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -eq 124 ]; then echo "model $$name: not finished in $(MODEL_TIMEOUT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ]; then echo "model $$name: verifier exit $$status, see $(MODEL_BUILD)/$$name.log"; exit 1; fi; \
	  grep -q "No error found" $(MODEL_BUILD)/$$name.log || { echo "model $$name: no result, see $(MODEL_BUILD)/$$name.log"; exit 1; }; \
	done

$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	gcc -O2 -mcx16 -std=c11 -o $@ $< -lpthread

# The cases copy the pipeline model with the commit's set read left out of the tag
# clock enable, or with an install that keeps both held sets, and pass only when the
# verifier then stops on the invariant that covers the fault.
model-case:
	sh tests/cases/model_no_commit_read.sh $(MODEL_BUILD)/cases/no_commit_read
	sh tests/cases/model_install_keeps_held.sh $(MODEL_BUILD)/cases/install_keeps_held
