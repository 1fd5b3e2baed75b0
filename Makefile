# Okra-BEVP build

SHELL := /bin/bash
SIGNOFF_CORES ?= 8

.PHONY: ci test-model function functions sim-lanes cases bound signoff

include flow/flow.mk
include flow/views.mk

# Run what CI runs
# The flows run beside the function checks, each group in a make of its own
# (see ci-flows), and both are waited for, so that one failure does not hide
# the other.
.PHONY: ci-checks
ci: test-model eco1-test-model r14-test-model
	mkdir -p build
	$(MAKE) --no-print-directory ci-flows & flows=$$!; \
	status=0; \
	$(MAKE) --no-print-directory ci-checks || { status=1; echo "ci: the function checks failed"; }; \
	wait $$flows || { status=1; echo "ci: the flows failed"; }; \
	exit $$status

# The function checks of CI
ci-checks: functions sim-lanes reset-x reset-x-bad issue-latency issue-latency-bad r14-reset-x r14-sim-lanes r14-register-cut-bad

# Run the function checks of release 1.0, change 1.1, release 1.2 and release 1.4 side by side
functions:
	$(MAKE) --no-print-directory -j 4 function eco1-function sg1200-ci-function r14-function

# Run the flows of release 1.0 and release 1.4 through global placement side by side
# The 1.4 flow is that of 1.3, which is that of 1.2 with the spare clusters,
# so it stands in for both.
# Each runs in a make of its own, because ORFS steps fail when a parallel
# make's job slots reach them. Their logs are kept in build/.
ci-flows:
	mkdir -p build
	$(MAKE) --no-print-directory ci-flow > build/ci-flow.log 2>&1 & first=$$!; \
	$(MAKE) --no-print-directory r14-ci-flow > build/r14-ci-flow.log 2>&1 & second=$$!; \
	status=0; \
	wait $$first || { status=1; echo "ci-flows: the 1.0 flow failed"; }; \
	wait $$second || { status=1; echo "ci-flows: the 1.4 flow failed"; }; \
	grep -h '^PASS\|^FAIL\|^NOTE\|^SIGNOFF\|^[a-z0-9-]*bad: \|Error' build/ci-flow.log; \
	grep -h '^PASS\|^FAIL\|^NOTE\|^SIGNOFF\|^[a-z0-9-]*bad: \|Error' build/r14-ci-flow.log; \
	exit $$status

# Test the reference model
test-model:
	python3 -m pytest -q tests/model

# Run the sign-off function checks on the RTL: bench, coverage and mutants
function:
	signoff run signoff/bevp.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff-function

# Run the bench at the other accepted lane counts
sim-lanes:
	scripts/sim_lanes.sh 2
	scripts/sim_lanes.sh 3

# Regenerate the bench's cases from the model
cases:
	python3 model/bevp_model.py cases

# Print the rate bound of every case
bound:
	python3 model/bevp_model.py bound

# Rebuild the block to GDS and sign it off
# The sign-off run and the project's own checks all run before the target
# fails, so one miss does not hide another.
signoff: eco
	status=0; \
	signoff run signoff/bevp.toml -j $(SIGNOFF_CORES) --record || status=1; \
	$(MAKE) --no-print-directory final-checks || status=1; \
	exit $$status

include eco/eco1.mk
# Change 1.3.1 was a metal-only change on release 1.3. Release 1.4 builds its
# revision 3 afresh, so eco/eco2.mk and the scripts that it runs stay in the
# tree outside the build. They run at commit 3356d5c.
include sg1200/sg1200.mk
include sg1200/views.mk
include r13/r13.mk
include r14/r14.mk
include scripts/masks.mk
include tests/formal/formal.mk
