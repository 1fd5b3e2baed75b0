# Okra-BEVP release 1.3.1 targets

# The copy of the sources with both patches applied, clk at 833 ps
BEVP_ECO2_COPY = build/eco2/src
BEVP_ECO2_DESIGN = build/eco2/design.json
BEVP_ECO2_PATCH = eco/bevp-1.3.1.patch
BEVP_ECO2_PATCHES = eco/bevp-1.1.patch $(BEVP_ECO2_PATCH)
BEVP_ECO2_SOURCES = $(sort $(wildcard rtl/*.sv model/*.py tests/bench/*.sv tests/models/*.sv) design.json \
	$(shell find tests/cases -type f | sort))

.PHONY: eco2-copy eco2-function eco2-ci-function eco2-test-model eco2-patch eco2-synth

# Apply the patches to a copy of the released sources
eco2-copy: $(BEVP_ECO2_DESIGN)

$(BEVP_ECO2_DESIGN): $(BEVP_ECO2_PATCHES) $(BEVP_ECO2_SOURCES) sg1200/design.py
	rm -rf $(BEVP_ECO2_COPY)
	mkdir -p $(BEVP_ECO2_COPY)
	cp -r rtl model tests design.json $(BEVP_ECO2_COPY)/
	for patch in $(BEVP_ECO2_PATCHES); do \
		echo "eco2-copy: applying $$patch"; \
		patch -s -d $(BEVP_ECO2_COPY) -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	$(BEVP_PYTHON) sg1200/design.py $(BEVP_ECO2_COPY)/design.json $@ $(BEVP_ECO2_COPY)

# Synthesize the revision 3 copy with the 1.3 settings
# The netlist is the reference of the ECO's equivalence check. It lands in
# flow variant eco2 of the 1.3 build, beside the ECO's own results.
BEVP_ECO2_RTL = $(addprefix $(BEVP_ROOT)/$(BEVP_ECO2_COPY)/,$(shell $(BEVP_PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
BEVP_ECO2_SYNTH = $(BEVP_R13_WORK)/results/asap7/bevp/eco2/1_2_yosys.v

eco2-synth: eco2-copy
	mkdir -p $(BEVP_R13_WORK)
	$(BEVP_R13_ORFS) FLOW_VARIANT=eco2 BEVP_RTL="$(BEVP_ECO2_RTL)" synth
	grep -c "write_unmapped_q" $(BEVP_ECO2_SYNTH)

# Run the sign-off function checks on the copy
eco2-function: eco2-copy
	signoff run signoff/bevp_eco2.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff-eco2-function

# Run the bench on the copy alone
eco2-ci-function: eco2-copy
	signoff run signoff/bevp_eco2.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff-eco2-function

# Test the model of the copy
eco2-test-model: eco2-copy
	cd $(BEVP_ECO2_COPY) && $(BEVP_PYTHON) -m pytest -q -p no:cacheprovider tests/model

# Write the 1.3.1 patch from an edited tree of the 1.1-patched sources
# Each file of the tree is compared alone, because diff puts one --label on
# every file of a recursive comparison. The base is made afresh from the 1.1
# patch. Files that the tree lacks are left out rather than deleted, since the
# sources may have gained files since the tree was copied.
BEVP_ECO2_BASE = build/eco2/base
BEVP_ECO2_TREE ?= build/eco2/tree
BEVP_ECO2_FILES = find rtl model tests design.json -type f -not -path '*/__pycache__/*' -not -path '*/.pytest_cache/*'

eco2-patch:
	test -f $(BEVP_ECO2_TREE)/design.json
	rm -rf $(BEVP_ECO2_BASE)
	mkdir -p $(BEVP_ECO2_BASE)
	cp -r rtl model tests design.json $(BEVP_ECO2_BASE)/
	patch -s -d $(BEVP_ECO2_BASE) -p1 --no-backup-if-mismatch --forward < eco/bevp-1.1.patch
	echo "Okra-BEVP release 1.3.1 (interface revision 3), applied after eco/bevp-1.1.patch; written by make eco2-patch" \
		> $(BEVP_ECO2_PATCH).new
	set -o pipefail; names=$$(cd $(BEVP_ECO2_TREE) && $(BEVP_ECO2_FILES) | LC_ALL=C sort) || exit 1; \
	for name in $$names; do \
		diff -uN --label a/$$name --label b/$$name $(BEVP_ECO2_BASE)/$$name $(BEVP_ECO2_TREE)/$$name >> $(BEVP_ECO2_PATCH).new; \
		case $$? in \
			0) ;; \
			1) echo "eco2-patch: $$name" ;; \
			*) echo "eco2-patch: diff failed on $$name"; exit 1 ;; \
		esac; \
	done
	mv $(BEVP_ECO2_PATCH).new $(BEVP_ECO2_PATCH)

# Metal-only change on the 1.3 final database
# The edit connects spare gates and one spare flop in the database, a
# scratch session from its DEF routes the changed nets with every other net
# held as special wiring, and the splice copies that routing back. The
# scratch router does not keep corner spacing to special wiring, so the
# router's rule check then runs on the spliced database around the changed
# nets (eco/eco2_corners.tcl). A held net at a fault of the change is kept
# as regular wiring without a route guide in the next round's scratch
# session, so that the router keeps corner spacing to it without routing it
# again; a fault beside no held net becomes an obstruction of the next
# round. The rounds end when one finds no fault; the stage fails after
# BEVP_ECO2_ROUNDS rounds. The flow then writes the final report, the
# extracted database and the GDS in its variant eco2.
BEVP_ECO2_DIR = $(BEVP_R13_WORK)/results/asap7/bevp/eco2
BEVP_ECO2_LOGS = $(BEVP_R13_WORK)/logs/asap7/bevp/eco2
BEVP_ECO2_FINAL = $(BEVP_ECO2_DIR)/6_final.odb
BEVP_ECO2_SCRIPTS = eco/eco2_edit.py eco/eco2_route.tcl eco/eco2_splice.py eco/eco2_corners.tcl
BEVP_ECO2_USED = $(BEVP_ECO2_DIR)/eco2_used.txt
BEVP_ECO2_ROUNDS = 6
BEVP_ECO2_BLOCK_GROW = 10

.PHONY: eco2-metal eco2-scan-shift eco2-check-spares eco2-paths eco2-masks eco2-edit-bad

eco2-metal: r13-eco
	$(call bevp_stale,$(BEVP_ECO2_DIR)/6_final.gds,$(BEVP_ECO2_SCRIPTS) $(BEVP_R13_FINAL))
	set -o pipefail; if [ ! -e $(BEVP_ECO2_DIR)/6_final.gds ]; then \
		mkdir -p $(BEVP_ECO2_DIR) $(BEVP_ECO2_LOGS); \
		rm -f $(BEVP_ECO2_DIR)/eco2_* $(BEVP_ECO2_DIR)/6_* $(BEVP_ECO2_LOGS)/eco2_edit.log $(BEVP_ECO2_LOGS)/eco2_route*.log \
			$(BEVP_ECO2_LOGS)/eco2_splice*.log $(BEVP_ECO2_LOGS)/eco2_corners*.log; \
		env BEVP_ECO2_BASE_ODB=$(BEVP_R13_FINAL) BEVP_ECO2_SPARES=$(BEVP_R13_SPARES) BEVP_ECO2_OUT=$(BEVP_ECO2_DIR) \
			openroad -python -no_splash -exit eco/eco2_edit.py 2>&1 | tee $(BEVP_ECO2_LOGS)/eco2_edit.log || exit 1; \
		touch $(BEVP_ECO2_DIR)/eco2_blocks.txt $(BEVP_ECO2_DIR)/eco2_regular.txt; \
		round=1; while true; do \
			echo "eco2-metal: round $$round"; \
			$(BEVP_R13_ORFS) FLOW_VARIANT=eco2 BEVP_ECO2_DIR=$(BEVP_ECO2_DIR) \
				run RUN_SCRIPT=$(BEVP_ROOT)/eco/eco2_route.tcl RUN_LOG_NAME_STEM=eco2_route_$$round || exit 1; \
			grep -q "^eco2_route: 0 router markers on the change" $(BEVP_ECO2_LOGS)/eco2_route_$$round.log || exit 1; \
			test -e $(BEVP_ECO2_DIR)/eco2_scratch.def || exit 1; \
			env BEVP_ECO2_DIR=$(BEVP_ECO2_DIR) BEVP_ECO2_SPLICED=$(BEVP_ECO2_DIR)/6_1_fill.odb \
				openroad -python -no_splash -exit eco/eco2_splice.py 2>&1 | tee $(BEVP_ECO2_LOGS)/eco2_splice_$$round.log || exit 1; \
			env BEVP_ECO2_DIR=$(BEVP_ECO2_DIR) BEVP_ECO2_SPLICED=$(BEVP_ECO2_DIR)/6_1_fill.odb BEVP_ECO2_ROUND=$$round \
				BEVP_ECO2_BLOCK_GROW=$(BEVP_ECO2_BLOCK_GROW) \
				openroad -no_splash -threads $(BEVP_CORES) -exit eco/eco2_corners.tcl > $(BEVP_ECO2_LOGS)/eco2_corners_$$round.log 2>&1; \
			status=$$?; grep "^eco2_corners:" $(BEVP_ECO2_LOGS)/eco2_corners_$$round.log; \
			if [ $$status -eq 0 ]; then break; fi; \
			if [ $$status -ne 3 ]; then echo "eco2-metal: the rule check of round $$round failed"; exit 1; fi; \
			if [ $$round -ge $(BEVP_ECO2_ROUNDS) ]; then echo "eco2-metal: faults left after $$round rounds"; exit 1; fi; \
			round=$$((round + 1)); \
		done; \
		echo "eco2-metal: the change is clean of rule markers after round $$round"; \
		cp $(BEVP_R13_ECO)/6_1_fill.sdc $(BEVP_ECO2_DIR)/6_1_fill.sdc && \
		$(BEVP_R13_ORFS) FLOW_VARIANT=eco2 do-6_report do-gds; \
	fi

# Check the spares of the 1.3.1 database with the used ones named
eco2-check-spares:
	mkdir -p $(BEVP_R13_CHECKS)
	$(BEVP_R13_SPARE_CHECK) $(BEVP_ECO2_FINAL) --spares $(BEVP_R13_SPARES) --used-spares $(BEVP_ECO2_USED)

# Shift every chain of the 1.3.1 netlist, the used spare flop included
eco2-scan-shift:
	$(BEVP_PYTHON) scripts/scan_shift.py --odb $(BEVP_ECO2_FINAL) --spares $(BEVP_R13_SPARES) \
		--used-spares $(BEVP_ECO2_USED) --build $(BEVP_R13)/scan/shift-eco2

# Compare the masks of 1.3 and 1.3.1
eco2-masks:
	$(MAKE) --no-print-directory compare-masks BEVP_MASKS_A=$(BEVP_R13_ECO)/6_final.gds BEVP_MASKS_B=$(BEVP_ECO2_DIR)/6_final.gds \
		BEVP_MASKS_EXPECT=base

# Views of 1.3.1 with the 1.3 generator
BEVP_ECO2_VIEW_SETTINGS = BEVP_R13_FINAL_DIR=$(BEVP_ECO2_DIR) BEVP_R13_VIEWS=$(BEVP_R13_WORK)/views-eco2 \
	BEVP_R13_VIEWS_COMMIT=views/eco2 BEVP_R13_USED_FLOPS="$$(grep -h sdfh $(BEVP_ECO2_USED) | tr '\n' ' ')"

.PHONY: eco2-views eco2-views-update eco2-check-views eco2-signoff

eco2-views: eco2-metal
	$(MAKE) --no-print-directory r13-views $(BEVP_ECO2_VIEW_SETTINGS)

eco2-views-update: eco2-metal
	$(MAKE) --no-print-directory r13-views-update $(BEVP_ECO2_VIEW_SETTINGS)

eco2-check-views: eco2-metal
	$(MAKE) --no-print-directory r13-check-views $(BEVP_ECO2_VIEW_SETTINGS)

# Run the own checks of the 1.3.1 final database, as a release does
.PHONY: eco2-final-checks
eco2-final-checks: eco2-metal
	status=0; \
	$(MAKE) --no-print-directory eco2-check-views || status=1; \
	$(MAKE) --no-print-directory eco2-check-spares || status=1; \
	$(MAKE) --no-print-directory eco2-scan-shift || status=1; \
	$(MAKE) --no-print-directory eco2-paths || status=1; \
	$(MAKE) --no-print-directory eco2-masks || status=1; \
	$(MAKE) --no-print-directory eco2-edit-bad || status=1; \
	exit $$status

# Run every sign-off check of 1.3.1
eco2-signoff: eco2-synth eco2-views
	signoff run signoff/bevp_eco2.toml -j $(SIGNOFF_CORES)

# Time the changed paths before and after the change
# The same points are read on the 1.3 final database, where the spare gates
# are still tied.
# Arguments: flow variant of the database, output, more settings
# load_design reads its files below the eco2 results folder.
bevp_eco2_paths = $(BEVP_R13_ORFS) FLOW_VARIANT=eco2 BEVP_PATHS_ODB=../$(1)/6_final.odb BEVP_PATHS_SDC=../$(1)/6_1_fill.sdc \
	BEVP_PATHS_SPEF=$(BEVP_R13_WORK)/results/asap7/bevp/$(1)/6_final.spef BEVP_PATHS_OUT=$(BEVP_ECO2_DIR)/$(2) $(3) \
	run RUN_SCRIPT=$(BEVP_ROOT)/eco/eco2_paths.tcl RUN_LOG_NAME_STEM=$(basename $(2))

eco2-paths: eco2-metal
	$(call bevp_eco2_paths,eco,eco2_paths_before.tsv,)
	$(call bevp_eco2_paths,eco2,eco2_paths_after.tsv,BEVP_PATHS_SPARES=$(BEVP_ECO2_DIR)/eco2_spares.tsv)

# Show the edit refusing a database whose spares are already in use
# The edited database of the change is given as the base, so its spares are
# no longer on their ties.
eco2-edit-bad: eco2-metal
	mkdir -p $(BEVP_R13)/checks/eco2-bad
	set -o pipefail; if env BEVP_ECO2_BASE_ODB=$(BEVP_ECO2_DIR)/eco2_edit.odb BEVP_ECO2_SPARES=$(BEVP_R13_SPARES) \
		BEVP_ECO2_OUT=$(BEVP_R13)/checks/eco2-bad openroad -python -no_splash -exit eco/eco2_edit.py \
		| tee $(BEVP_R13)/checks/eco2-bad/edit.log; then \
		echo "eco2-edit-bad: the edit accepted used spares"; exit 1; \
	elif grep -q "^eco2_edit: FAIL spare .* is not on its tie" $(BEVP_R13)/checks/eco2-bad/edit.log; then \
		echo "eco2-edit-bad: failed as expected"; \
	else \
		echo "eco2-edit-bad: failed before the spare check"; exit 1; \
	fi

# Draw the spare clusters of 1.3 with the ones that 1.3.1 uses
.PHONY: eco2-picture
eco2-picture:
	openroad -python -no_splash -exit r13/spares_picture.py $(BEVP_ECO2_FINAL) $(BEVP_R13_SPARES) runs/eco2-spares.png \
		--used $(BEVP_ECO2_USED) --title "1.3.1: spare clusters of release 1.3, the ones revision 3 uses in red"
