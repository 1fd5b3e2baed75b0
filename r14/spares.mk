# Okra-BEVP release 1.3 spare cell checks

# Spare list and the spares that a fix has put to use
# The flow writes the list after global placement. A metal fix names the
# spares that it uses in a file of its own, given as BEVP_R14_USED_SPARES.
BEVP_R14_SPARES = $(BEVP_R14_RESULTS)/spares.tsv
BEVP_R14_USED_SPARES ?=
BEVP_R14_SPARE_OPTIONS = --spares $(BEVP_R14_SPARES) $(if $(BEVP_R14_USED_SPARES),--used-spares $(BEVP_R14_USED_SPARES))

# Check the final database once it exists, else the placed one
BEVP_R14_SPARES_ODB ?= $(if $(wildcard $(BEVP_R14_FINAL)),$(BEVP_R14_FINAL),$(BEVP_R14_RESULTS)/3_place.odb)
BEVP_R14_CHECKS = $(BEVP_R14)/checks
BEVP_R14_SPARE_CHECK = openroad -python -exit -no_splash scripts/check_spares.py --odb
BEVP_R14_SPARE_EDIT = openroad -python -exit -no_splash scripts/spare_edits.py

.PHONY: r14-check-spares r14-check-spares-list-bad r14-check-spares-grid-bad r14-check-spares-tie-bad \
	r14-check-spares-distance-bad r14-check-floorplan-spares-bad r14-scan-shift-spares-bad r14-spares-bad \
	r14-check-spares-used

r14-check-spares:
	$(BEVP_R14_SPARE_CHECK) $(BEVP_R14_SPARES_ODB) $(BEVP_R14_SPARE_OPTIONS)

# Show the spare check failing on a list with one spare that is not in the database
r14-check-spares-list-bad:
	mkdir -p $(BEVP_R14_CHECKS)
	cp $(BEVP_R14_SPARES) $(BEVP_R14_CHECKS)/spares-extra.tsv
	tail -n 1 $(BEVP_R14_SPARES) | sed 's/^\([0-9]*\)\t[^\t]*\t/\1\tspare_\1_missing\t/' \
		>> $(BEVP_R14_CHECKS)/spares-extra.tsv
	set -o pipefail; if $(BEVP_R14_SPARE_CHECK) $(BEVP_R14_SPARES_ODB) --spares $(BEVP_R14_CHECKS)/spares-extra.tsv \
		| tee $(BEVP_R14_CHECKS)/spares-list-bad.log; then \
		echo "r14-check-spares-list-bad: the check passed a spare that is not in the database"; exit 1; \
	elif grep -q '^FAIL spares present: .*not found spare_[0-9]*_missing' $(BEVP_R14_CHECKS)/spares-list-bad.log; then \
		echo "r14-check-spares-list-bad: failed as expected"; \
	else \
		echo "r14-check-spares-list-bad: failed before the list check"; exit 1; \
	fi

# Show the grid check failing on a pitch of 15 um
r14-check-spares-grid-bad:
	mkdir -p $(BEVP_R14_CHECKS)
	set -o pipefail; if $(BEVP_R14_SPARE_CHECK) $(BEVP_R14_SPARES_ODB) --spares $(BEVP_R14_SPARES) --pitch 15 \
		| tee $(BEVP_R14_CHECKS)/spares-grid-bad.log; then \
		echo "r14-check-spares-grid-bad: the check passed a 15 um pitch"; exit 1; \
	elif grep -q '^FAIL clusters on the grid' $(BEVP_R14_CHECKS)/spares-grid-bad.log; then \
		echo "r14-check-spares-grid-bad: failed as expected"; \
	else \
		echo "r14-check-spares-grid-bad: failed before the grid check"; exit 1; \
	fi

# Show the tie and clock checks failing on a spare flop clocked from a functional leaf
r14-check-spares-tie-bad:
	mkdir -p $(BEVP_R14_CHECKS)
	$(BEVP_R14_SPARE_EDIT) untie $(BEVP_R14_SPARES_ODB) $(BEVP_R14_CHECKS)/spare-untied.odb
	set -o pipefail; if $(BEVP_R14_SPARE_CHECK) $(BEVP_R14_CHECKS)/spare-untied.odb --spares $(BEVP_R14_SPARES) \
		| tee $(BEVP_R14_CHECKS)/spares-tie-bad.log; then \
		echo "r14-check-spares-tie-bad: the check passed a spare flop off its tie"; exit 1; \
	elif grep -q '^FAIL spare inputs on their tie: .*, 1 pin off: spare_[0-9]*_[a-z0-9]*/CLK on ' $(BEVP_R14_CHECKS)/spares-tie-bad.log \
		&& grep -q '^FAIL spare flop clocks: .*unused on a clock spare_' $(BEVP_R14_CHECKS)/spares-tie-bad.log; then \
		echo "r14-check-spares-tie-bad: failed as expected"; \
	else \
		echo "r14-check-spares-tie-bad: failed before the tie and clock checks"; exit 1; \
	fi

# Show the distance check failing on a limit of 5 um
r14-check-spares-distance-bad:
	mkdir -p $(BEVP_R14_CHECKS)
	set -o pipefail; if $(BEVP_R14_SPARE_CHECK) $(BEVP_R14_SPARES_ODB) --spares $(BEVP_R14_SPARES) --distance 5 \
		| tee $(BEVP_R14_CHECKS)/spares-distance-bad.log; then \
		echo "r14-check-spares-distance-bad: the check passed a 5 um limit"; exit 1; \
	elif grep -q '^FAIL register distance to a cluster: .*limit 5 um' $(BEVP_R14_CHECKS)/spares-distance-bad.log; then \
		echo "r14-check-spares-distance-bad: failed as expected"; \
	else \
		echo "r14-check-spares-distance-bad: failed before the distance check"; exit 1; \
	fi

# Show the floorplan and scan check failing on a functional flop taken off its chain
# The flop's neighbours on the chain are joined and its SI is tied low, so
# the chains stay whole and only the count of chained flops shows the fault.
r14-check-floorplan-spares-bad:
	mkdir -p $(BEVP_R14_CHECKS)
	$(BEVP_R14_SPARE_EDIT) bypass $(BEVP_R14_SPARES_ODB) $(BEVP_R14_CHECKS)/floorplan-bypassed.odb
	set -o pipefail; if openroad -python -exit -no_splash scripts/check_floorplan.py \
		--floorplan-odb $(BEVP_R14_RESULTS)/2_1_floorplan.odb --config r13/config.mk --spares $(BEVP_R14_SPARES) \
		--odb $(BEVP_R14_CHECKS)/floorplan-bypassed.odb | tee $(BEVP_R14_CHECKS)/floorplan-spares-bad.log; then \
		echo "r14-check-floorplan-spares-bad: the check passed a flop off its chain"; exit 1; \
	elif grep -q '^FAIL eight chains cover every scan flop' $(BEVP_R14_CHECKS)/floorplan-spares-bad.log \
		&& grep -q '^PASS SI connected: [0-9]* chained, 1 tied low$$' $(BEVP_R14_CHECKS)/floorplan-spares-bad.log; then \
		echo "r14-check-floorplan-spares-bad: failed as expected"; \
	else \
		echo "r14-check-floorplan-spares-bad: failed before the chain check"; exit 1; \
	fi

# Show the shift simulation failing on a functional flop taken off its chain
r14-scan-shift-spares-bad:
	mkdir -p $(BEVP_R14_CHECKS)
	set -o pipefail; $(BEVP_R14_SPARE_EDIT) bypass $(BEVP_R14_SPARES_ODB) $(BEVP_R14_CHECKS)/shift-bypassed.odb \
		| tee $(BEVP_R14_CHECKS)/shift-bypassed.log
	set -o pipefail; flop=$$(sed -n 's/^spare_edits: bypassed \([^ :]*\): .*/\1/p' $(BEVP_R14_CHECKS)/shift-bypassed.log); \
	if [ -z "$$flop" ]; then \
		echo "r14-scan-shift-spares-bad: no flop was bypassed"; exit 1; \
	elif $(BEVP_PYTHON) scripts/scan_shift.py --odb $(BEVP_R14_CHECKS)/shift-bypassed.odb --spares $(BEVP_R14_SPARES) \
		--build $(BEVP_R14_CHECKS)/shift-spares-bad | tee $(BEVP_R14_CHECKS)/shift-spares-bad.log; then \
		echo "r14-scan-shift-spares-bad: a flop off its chain passed"; exit 1; \
	elif grep -qxF "FAIL flop $$flop: on no chain" $(BEVP_R14_CHECKS)/shift-spares-bad.log \
		&& grep -q '^scan-shift: FAIL chain trace, 0 chain faults and 1 flops on no chain$$' $(BEVP_R14_CHECKS)/shift-spares-bad.log; then \
		echo "r14-scan-shift-spares-bad: failed as expected"; \
	else \
		echo "r14-scan-shift-spares-bad: failed before the chain check"; exit 1; \
	fi

# Show the checks accepting a copy with one spare flop put to use
# The flop is clocked and enabled like the last aclk flop of chain 0 and
# joins the chain between that flop and the lockup latch, as the metal fix
# of release 1.3.1 will connect its own spare flop.
r14-check-spares-used:
	mkdir -p $(BEVP_R14_CHECKS)
	$(BEVP_R14_SPARE_EDIT) use $(BEVP_R14_SPARES_ODB) $(BEVP_R14_CHECKS)/spare-used.odb \
		--used-list $(BEVP_R14_CHECKS)/spares-used.txt
	status=0; \
	$(BEVP_R14_SPARE_CHECK) $(BEVP_R14_CHECKS)/spare-used.odb --spares $(BEVP_R14_SPARES) \
		--used-spares $(BEVP_R14_CHECKS)/spares-used.txt > $(BEVP_R14_CHECKS)/spares-used.log; \
	for item in "spare inputs on their tie" "spare outputs open" "used spare inputs on functional nets" \
		"used spare outputs drive a load" "spare flop clocks"; do \
		grep "^PASS $$item" $(BEVP_R14_CHECKS)/spares-used.log \
			|| { grep "^FAIL $$item" $(BEVP_R14_CHECKS)/spares-used.log; status=1; }; \
	done; \
	openroad -python -exit -no_splash scripts/check_floorplan.py \
		--floorplan-odb $(BEVP_R14_RESULTS)/2_1_floorplan.odb --config r13/config.mk \
		--spares $(BEVP_R14_SPARES) --used-spares $(BEVP_R14_CHECKS)/spares-used.txt \
		--odb $(BEVP_R14_CHECKS)/spare-used.odb || status=1; \
	$(BEVP_PYTHON) scripts/scan_shift.py --odb $(BEVP_R14_CHECKS)/spare-used.odb --spares $(BEVP_R14_SPARES) \
		--used-spares $(BEVP_R14_CHECKS)/spares-used.txt --build $(BEVP_R14_CHECKS)/shift-used || status=1; \
	if [ $$status = 0 ]; then echo "r14-check-spares-used: accepted"; else echo "r14-check-spares-used: FAIL"; fi; \
	exit $$status

# Run every bad case of the spare checks
# Each runs before the target fails, so one miss does not hide another.
r14-spares-bad:
	status=0; \
	for target in r14-check-spares-list-bad r14-check-spares-grid-bad r14-check-spares-tie-bad \
		r14-check-spares-distance-bad r14-check-floorplan-spares-bad r14-scan-shift-spares-bad; do \
		$(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status
