# FULL SIGN-OFF
# Release 1.0 is built to GDS, the release 1.1 ECO on its final database, and the release
# 1.2 ECO on that one's. The sign-off command runs in full on each, and then the project's
# own checks run on each. Every check runs even after a failure, and the target fails if
# any did. The sign-off runs take turns, because each renews runs/signoff.csv under
# SIGNOFF_FLAGS=--record.
SIGNOFF_OUT  ?= $(dir $(BUILD_DIR))signoff-full
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
OWN_CHECKS   ?= check-scan check-xprop check-clocks check-views

.PHONY: signoff own-checks

signoff: NUM_THREADS = 8
signoff: layout views eco1 eco1-views eco2 eco2-views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO1_SIGNOFF_OUT) || status=1; \
	signoff run $(ECO2_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO2_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	$(MAKE) --no-print-directory -k eco1-own-checks || status=1; \
	$(MAKE) --no-print-directory -k eco2-own-checks || status=1; \
	exit $$status

own-checks: $(OWN_CHECKS)
