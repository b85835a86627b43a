# FULL SIGN-OFF
# The design is built from RTL to GDS and views, the sign-off command runs in full on it,
# and then the project's own checks run. Every check runs even after a failure, and the
# target fails if any did.
SIGNOFF_OUT  ?= $(dir $(BUILD_DIR))signoff-full
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
OWN_CHECKS   ?= check-scan check-xprop check-clocks check-views risk-paths

.PHONY: signoff own-checks

signoff: NUM_THREADS = 8
signoff: layout views src
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status

own-checks: $(OWN_CHECKS)
