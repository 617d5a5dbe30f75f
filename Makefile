# fme: RTL to GDS and hand-off views, the CI checks and sign-off

.DEFAULT_GOAL := place

include flow/flow.mk
include flow/backend.mk
include flow/views.mk

SIGNOFF_CONFIG := signoff/fme.toml
SIGNOFF_OUT := build/signoff

.PHONY: ci ci_checks check-function check-model check-xprop check-size check-early check-floorplan check-winfile check-formal \
  check-units check-mutants

# CI: the function checks, the flow through placement and the checks of the placed database
# The function checks and the flow are independent and run side by side, each on THREADS threads.
ci:
	$(MAKE) -j 3 --output-sync=target ci_checks

ci_checks: check-model check-function check-size place check-early check-floorplan check-winfile check-xprop \
  check-units check-mutants

check-model:
	python3 model/test_model.py

check-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/function

check-units:
	tests/unit/run.sh
	tests/unit/run_cfg.sh

# Own mutants of lines that the sign-off draw may miss
check-mutants:
	tests/mutants/run.sh

check-size: $(BUILD)/synth.v
	signoff run $(SIGNOFF_CONFIG) --only size --out $(SIGNOFF_OUT)/size

check-xprop:
	tests/xprop/run.sh

check-early: $(BUILD)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place.odb -j $(THREADS) --out $(SIGNOFF_OUT)/early

check-floorplan: $(BUILD)/place.odb
	DB=$(BUILD)/place.odb STAGE=place $(OPENROAD) tests/floorplan/check.tcl
	DB=$(BUILD)/place.odb tests/floorplan/selftest.sh

check-winfile: $(BUILD)/place.odb
	DB=$(BUILD)/place.odb $(OPENROAD) tests/timing/winfile_read.tcl

# Equivalence of the predictor select change in fme_decide with the RTL at freeze, outside CI (about 4 minutes)
check-formal:
	FORMAL_BUILD=build/formal tests/formal/run.sh

# Sign-off from a clean build
# Every check runs even when an earlier one fails, and the target fails if any did.
.PHONY: signoff
signoff:
	rm -rf $(BUILD) $(SCAN_TEST)
	$(MAKE) tool_versions
	$(MAKE) final gds views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) || status=1; \
	$(MAKE) -k signoff_checks || status=1; \
	exit $$status
