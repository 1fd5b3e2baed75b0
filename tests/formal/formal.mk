# Okra-BEVP mutant proofs

SHELL := /bin/bash
BEVP_PYTHON ?= python3

# Write the proofs under /var/cache when build is a link
BEVP_FORMAL ?= $(if $(shell test -L build && echo link),/var/cache/formal-build,build/formal)
BEVP_FORMAL_FIRST = s2-95 s3-104
BEVP_FORMAL_SECOND = s2-97 s2-99
BEVP_FORMAL_LAST = s2-95-scan
BEVP_FORMAL_BAD = s2-102 s2-103 s2-107 s3-100

# Change 1.1 patches the requantizer, which only the scopes of 97 and 99 hold.
# The other two scopes must read the same RTL in both copies.
BEVP_FORMAL_ECO1 = $(BEVP_FORMAL)/eco1
BEVP_FORMAL_ECO1_MUTANTS = s2-97 s2-99
BEVP_FORMAL_UNPATCHED = bevp_clock_gate.sv bevp_reset_sync.sv bevp_stall.sv bevp_list.sv bevp_fill.sv \
	bevp_issue.sv bevp_sram_256x128.sv bevp_gather.sv

.PHONY: mutant-proofs mutant-proofs-bad

# Prove the four survivors of the seed 2 and seed 3 draws equivalent, in release 1.0 and change 1.1
# The proofs run in two lanes of one proof at a time. The two long proofs of 95 go
# into different lanes at different times, because side by side each takes half as long again.
mutant-proofs:
	rm -rf $(BEVP_FORMAL_ECO1)/src
	mkdir -p $(BEVP_FORMAL_ECO1)/src
	cp -r rtl model tests design.json $(BEVP_FORMAL_ECO1)/src/
	patch -d $(BEVP_FORMAL_ECO1)/src -p1 --no-backup-if-mismatch --forward --quiet < eco/bevp-1.1.patch
	status=0; \
	for file in $(BEVP_FORMAL_UNPATCHED); do \
		cmp rtl/$$file $(BEVP_FORMAL_ECO1)/src/rtl/$$file || { echo "mutant-proofs: change 1.1 changes $$file"; status=1; }; \
	done; \
	$(BEVP_PYTHON) tests/formal/prove_mutant.py --build $(BEVP_FORMAL) $(BEVP_FORMAL_FIRST) & first=$$!; \
	{ lane=0; \
	  $(BEVP_PYTHON) tests/formal/prove_mutant.py --build $(BEVP_FORMAL) $(BEVP_FORMAL_SECOND) || lane=1; \
	  $(BEVP_PYTHON) tests/formal/prove_mutant.py --rtl $(BEVP_FORMAL_ECO1)/src/rtl --build $(BEVP_FORMAL_ECO1) \
		$(BEVP_FORMAL_ECO1_MUTANTS) || lane=1; \
	  $(BEVP_PYTHON) tests/formal/prove_mutant.py --build $(BEVP_FORMAL) $(BEVP_FORMAL_LAST) || lane=1; \
	  exit $$lane; } & second=$$!; \
	wait $$first || status=1; \
	wait $$second || status=1; \
	if [ $$status = 0 ]; then echo "mutant-proofs: PASS, all four proved in release 1.0 and change 1.1, and 95 in test mode"; \
	else echo "mutant-proofs: FAIL"; fi; \
	exit $$status

# Show the same proofs failing on mutants of the same draws that the bench catches
mutant-proofs-bad:
	mkdir -p $(BEVP_FORMAL)/bad
	set -o pipefail; status=0; \
	for name in $(BEVP_FORMAL_BAD); do \
		if $(BEVP_PYTHON) tests/formal/prove_mutant.py --build $(BEVP_FORMAL)/bad $$name | tee $(BEVP_FORMAL)/bad/$$name.log; then \
			echo "mutant-proofs-bad: $$name was proved equivalent"; status=1; \
		elif grep -q "^prove_mutant: FAIL $$name: outputs differ in cycle" $(BEVP_FORMAL)/bad/$$name.log; then \
			echo "mutant-proofs-bad: $$name failed as expected"; \
		else \
			echo "mutant-proofs-bad: $$name failed before the comparison"; status=1; \
		fi; \
	done; \
	if [ $$status = 0 ]; then echo "mutant-proofs-bad: PASS, every bad mutant failed on an output"; \
	else echo "mutant-proofs-bad: FAIL"; fi; \
	exit $$status
