# CONTINUOUS INTEGRATION
# Function checks on the RTL and bench, then the flow through scan stitching with the
# early sign-off run on the stitched placement and the floorplan check on the placed
# database. The early run needs the chains, because the scan ports' functional bounds
# match no path before them.
.PHONY: ci ci-function

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_THREADS) --out build/signoff-ci

ci: ci-function
	$(MAKE) --no-print-directory ci-flow
