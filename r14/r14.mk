# Okra-BEVP release 1.4 targets: interface revision 3 laid out with the 1.3 flow

BEVP_R14 = $(BEVP_ROOT)/build/r14
BEVP_R14_COPY = build/r14/src
BEVP_R14_DESIGN = build/r14/design.json
BEVP_R14_WORK = $(BEVP_R14)/flow
BEVP_R14_RESULTS = $(BEVP_R14_WORK)/results/asap7/bevp/base
BEVP_R14_LOGS = $(BEVP_R14_WORK)/logs/asap7/bevp/base
BEVP_R14_PATCHES = eco/bevp-1.1.patch eco/bevp-1.3.1.patch eco/bevp-1.4.patch
BEVP_R14_RTL = $(addprefix $(BEVP_ROOT)/$(BEVP_R14_COPY)/,$(shell $(BEVP_PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
BEVP_R14_SOURCES = $(sort $(wildcard rtl/*.sv model/*.py tests/bench/*.sv tests/models/*.sv) design.json \
	$(shell find tests/cases -type f | sort))
BEVP_R14_INPUTS = $(sort $(BEVP_R14_PATCHES) $(wildcard r13/*.mk r13/*.tcl r14/*.mk sg1200/*.mk sg1200/*.py) \
	$(wildcard constraints/*.sdc flow/*.tcl flow/*.mk))
bevp_r14_dates = $(BEVP_PYTHON) scripts/keep_dates.py $(BEVP_R14_WORK)/input-dates.json $(BEVP_R14_INPUTS) $(BEVP_R14_SOURCES)

BEVP_R14_ORFS = env TMPDIR=/tmp TERM=dumb $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(BEVP_ROOT)/r13/config.mk \
	WORK_HOME=$(BEVP_R14_WORK) \
	NUM_CORES=$(BEVP_CORES) \
	BEVP_ROOT=$(BEVP_ROOT) \
	BEVP_RTL="$(BEVP_R14_RTL)" \
	DONT_USE_CELLS="$(BEVP_DONT_USE)"

# Hooks of the placement and clock tree stages
BEVP_R14_PLACE_HOOKS = flow/place_repair.tcl $(wildcard r13/place_repair.tcl)
BEVP_R14_CTS_HOOKS = flow/cts_setup.tcl flow/cts_repair.tcl $(wildcard r13/cts_*.tcl)

.PHONY: r14-copy r14-synth r14-floorplan r14-place r14-cts r14-grt r14-route r14-finish

# Apply the patches to a copy of the released sources
# Release 1.4 is the RTL of release 1.0 with the patches of change 1.1
# (interface revision 2), change 1.3.1 (interface revision 3) and its own
# repair of the register port, in that order.
# The copy is made beside the old one and synced into it by content, so
# that a file whose content is unchanged keeps its date and the flow does
# not synthesize again when only a test changed.
r14-copy: $(BEVP_R14_DESIGN)

$(BEVP_R14_DESIGN): $(BEVP_R14_PATCHES) $(BEVP_R14_SOURCES) sg1200/design.py
	rm -rf $(BEVP_R14_COPY).new
	mkdir -p $(BEVP_R14_COPY).new $(BEVP_R14_COPY)
	cp -r rtl model tests design.json $(BEVP_R14_COPY).new/
	for patch in $(BEVP_R14_PATCHES); do \
		patch -s -d $(BEVP_R14_COPY).new -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	rsync -rc --delete $(BEVP_R14_COPY).new/ $(BEVP_R14_COPY)/
	rm -rf $(BEVP_R14_COPY).new
	$(BEVP_PYTHON) sg1200/design.py $(BEVP_R14_COPY)/design.json $@ $(BEVP_R14_COPY)

r14-synth: r14-copy
	mkdir -p $(BEVP_R14_WORK)
	$(bevp_r14_dates)
	$(call bevp_stale,$(BEVP_R14_RESULTS)/1_1_yosys_canonicalize.rtlil,flow/synth_stall.tcl)
	$(BEVP_R14_ORFS) synth

r14-floorplan: r14-synth
	$(call bevp_stale,$(BEVP_R14_RESULTS)/2_1_floorplan.odb,flow/floorplan_scan.tcl)
	$(BEVP_R14_ORFS) floorplan

# Put the placed database's free lists in order after global placement, as
# release 1.0 does, so that later stages repeat exactly
BEVP_R14_CANON_STAMP = $(BEVP_R14_RESULTS)/3_3_place_gp.canon
bevp_r14_canon = if [ ! -e $(BEVP_R14_CANON_STAMP) ] || [ $(BEVP_R14_RESULTS)/3_3_place_gp.odb -nt $(BEVP_R14_CANON_STAMP) ]; then \
	BEVP_CANON_IN=$(BEVP_R14_RESULTS)/3_3_place_gp.odb BEVP_CANON_OUT=$(BEVP_R14_RESULTS)/3_3_place_gp.canon.odb \
		openroad -no_init -no_splash -exit flow/canon_db.tcl > $(BEVP_R14_WORK)/canon_db.log 2>&1 \
		|| { tail -n 20 $(BEVP_R14_WORK)/canon_db.log; exit 1; }; \
	tail -n 1 $(BEVP_R14_WORK)/canon_db.log; \
	mv $(BEVP_R14_RESULTS)/3_3_place_gp.canon.odb $(BEVP_R14_RESULTS)/3_3_place_gp.odb && touch $(BEVP_R14_CANON_STAMP); \
	fi

r14-gp: r14-floorplan
	$(call bevp_stale,$(BEVP_R14_RESULTS)/3_3_place_gp.odb,r13/place_global.tcl r13/scan_stitch.tcl r13/place_spares.tcl flow/canon_db.tcl)
	$(BEVP_R14_ORFS) 3_3_place_gp
	$(bevp_r14_canon)

r14-place: r14-gp
	$(call bevp_stale,$(BEVP_R14_RESULTS)/3_5_place_dp.odb,$(BEVP_R14_PLACE_HOOKS))
	$(BEVP_R14_ORFS) place

r14-cts: r14-place
	$(call bevp_stale,$(BEVP_R14_RESULTS)/4_1_cts.odb,$(BEVP_R14_CTS_HOOKS))
	$(BEVP_R14_ORFS) cts

r14-grt: r14-cts
	$(BEVP_R14_ORFS) grt

r14-route: r14-cts
	$(BEVP_R14_ORFS) route

r14-finish: r14-route
	$(call bevp_stale,$(BEVP_R14_LOGS)/6_report.log,flow/final_report.tcl)
	$(BEVP_R14_ORFS) finish

# Run any other ORFS step in the 1.4 build folder
r14-orfs-%:
	$(BEVP_R14_ORFS) $*

# Run the electrical ECO on the routed block in three passes
# Each pass is one round of r14/eco.tcl in a session of its own: repair on
# the extracted wires, incremental routing and extraction, then the final
# report. The first pass (flow variant eco_pass1) starts from the routed
# database, and each later pass from the previous pass's final database and
# parasitics. A second round within one session stopped with RSZ-0074. The
# third pass takes the slew of the nets that the second pass changed: on
# run r14-a, its repair left one net of 100 loads at 348 ps against
# the 320 ps limit. The final database (flow variant eco) is that of the
# third pass.
BEVP_R14_ECO = $(BEVP_R14_WORK)/results/asap7/bevp/eco
BEVP_R14_ECO1 = $(BEVP_R14_WORK)/results/asap7/bevp/eco_pass1
BEVP_R14_ECO2 = $(BEVP_R14_WORK)/results/asap7/bevp/eco_pass2
BEVP_R14_ECO3 = $(BEVP_R14_WORK)/results/asap7/bevp/eco_pass3
BEVP_R14_FINAL = $(BEVP_R14_ECO)/6_final.odb
BEVP_R14_ECO_SCRIPTS = r14/eco.tcl flow/eco_extract.tcl flow/final_report.tcl

# Arguments: input folder, input SDC, flow variant, more settings
bevp_r14_eco_pass = rm -rf $(BEVP_R14_WORK)/results/asap7/bevp/$(3) $(BEVP_R14_WORK)/logs/asap7/bevp/$(3) \
		$(BEVP_R14_WORK)/reports/asap7/bevp/$(3); \
	mkdir -p $(BEVP_R14_WORK)/results/asap7/bevp/$(3); \
	cp $(1)/6_final.odb $(BEVP_R14_WORK)/results/asap7/bevp/$(3)/5_9_eco_in.odb; \
	cp $(2) $(BEVP_R14_WORK)/results/asap7/bevp/$(3)/5_9_eco_in.sdc; \
	cp $(1)/6_final.spef $(BEVP_R14_WORK)/results/asap7/bevp/$(3)/5_9_eco_in.spef; \
	set -o pipefail; \
	$(BEVP_R14_ORFS) FLOW_VARIANT=$(3) BEVP_ECO_ROUNDS=1 BEVP_ECO_SDC_AFTER_SPEF=1 $(4) \
		run RUN_SCRIPT=$(BEVP_ROOT)/r14/eco.tcl RUN_LOG_NAME_STEM=5_9_eco && \
	cp $(BEVP_R14_WORK)/results/asap7/bevp/$(3)/5_9_eco_in.sdc $(BEVP_R14_WORK)/results/asap7/bevp/$(3)/6_1_fill.sdc && \
	$(BEVP_R14_ORFS) FLOW_VARIANT=$(3) do-6_report do-gds

.PHONY: r14-eco r14-eco-pass1 r14-eco-pass2 r14-eco-pass3
r14-eco-pass1: r14-finish
	$(call bevp_stale,$(BEVP_R14_ECO1)/6_final.gds,$(BEVP_R14_ECO_SCRIPTS) $(BEVP_R14_RESULTS)/6_final.odb $(BEVP_R14_RESULTS)/6_final.spef)
	if [ ! -e $(BEVP_R14_ECO1)/6_final.gds ]; then \
		$(call bevp_r14_eco_pass,$(BEVP_R14_RESULTS),$(BEVP_R14_RESULTS)/6_final.sdc,eco_pass1,); \
	fi

r14-eco-pass2: r14-eco-pass1
	$(call bevp_stale,$(BEVP_R14_ECO2)/6_final.gds,$(BEVP_R14_ECO_SCRIPTS) $(BEVP_R14_ECO1)/6_final.odb $(BEVP_R14_ECO1)/6_final.spef)
	if [ ! -e $(BEVP_R14_ECO2)/6_final.gds ]; then \
		$(call bevp_r14_eco_pass,$(BEVP_R14_ECO1),$(BEVP_R14_ECO1)/6_1_fill.sdc,eco_pass2,); \
	fi

r14-eco-pass3: r14-eco-pass2
	$(call bevp_stale,$(BEVP_R14_ECO3)/6_final.gds,$(BEVP_R14_ECO_SCRIPTS) $(BEVP_R14_ECO2)/6_final.odb $(BEVP_R14_ECO2)/6_final.spef)
	if [ ! -e $(BEVP_R14_ECO3)/6_final.gds ]; then \
		$(call bevp_r14_eco_pass,$(BEVP_R14_ECO2),$(BEVP_R14_ECO2)/6_1_fill.sdc,eco_pass3,); \
	fi

r14-eco: r14-eco-pass3
	$(call bevp_stale,$(BEVP_R14_ECO)/6_final.gds,$(BEVP_R14_ECO3)/6_final.gds)
	if [ ! -e $(BEVP_R14_ECO)/6_final.gds ]; then \
		rm -rf $(BEVP_R14_ECO) && mkdir -p $(BEVP_R14_ECO) && \
		cp -p $(BEVP_R14_ECO3)/6_* $(BEVP_R14_ECO)/; \
	fi

# Own checks of the speed grade
BEVP_R14_VARS = $(BEVP_R14_WORK)/objects/asap7/bevp/base/vars.tcl
BEVP_R14_CHECK = openroad -python -exit -no_splash scripts/check_floorplan.py \
	--floorplan-odb $(BEVP_R14_RESULTS)/2_1_floorplan.odb --config r13/config.mk $(BEVP_R14_SPARE_OPTIONS) --odb

.PHONY: r14-check-floorplan r14-check-floorplan-bad r14-check-cells-bad r14-early r14-ci-flow \
	r14-stage-report r14-clock-handoff r14-clock-handoff-bad r14-scan-shift r14-scan-shift-bad \
	r14-reset-x r14-reset-x-bad r14-issue-latency r14-issue-latency-bad r14-final-checks \
	r14-function r14-signoff

$(BEVP_R14_VARS): r13/config.mk flow/config.mk
	$(BEVP_R14_ORFS) vars > /dev/null

r14-check-floorplan: r14-place
	$(BEVP_R14_CHECK) $(BEVP_R14_RESULTS)/3_place.odb

# Show the floorplan check failing on a die 2 um wider
r14-check-floorplan-bad: r14-gp
	openroad -python -exit -no_splash scripts/move_outline.py $(BEVP_R14_RESULTS)/2_1_floorplan.odb $(BEVP_R14_WORK)/floorplan-moved.odb
	set -o pipefail; if openroad -python -exit -no_splash scripts/check_floorplan.py --floorplan-odb $(BEVP_R14_WORK)/floorplan-moved.odb \
		--odb $(BEVP_R14_RESULTS)/3_3_place_gp.odb --config r13/config.mk $(BEVP_R14_SPARE_OPTIONS) | tee $(BEVP_R14_WORK)/check-floorplan-bad.log; then \
		echo "r14-check-floorplan-bad: the check passed a moved outline"; exit 1; \
	elif grep -q '^FAIL die outline' $(BEVP_R14_WORK)/check-floorplan-bad.log; then \
		echo "r14-check-floorplan-bad: failed as expected"; \
	else \
		echo "r14-check-floorplan-bad: failed before the outline check"; exit 1; \
	fi

# Show the SLVT share check failing on a limit of 1%
r14-check-cells-bad: r14-gp
	set -o pipefail; if $(BEVP_R14_CHECK) $(BEVP_R14_RESULTS)/3_3_place_gp.odb --slvt-limit 1 \
		| tee $(BEVP_R14_WORK)/check-cells-bad.log; then \
		echo "r14-check-cells-bad: the check passed a 1% SLVT limit"; exit 1; \
	elif grep -q '^FAIL SLVT share' $(BEVP_R14_WORK)/check-cells-bad.log; then \
		echo "r14-check-cells-bad: failed as expected"; \
	else \
		echo "r14-check-cells-bad: failed before the SLVT check"; exit 1; \
	fi

r14-early: r14-place
	signoff run signoff/bevp_r14.toml -j 8 --early $(BEVP_R14_RESULTS)/3_place.odb --out build/signoff-r14-early

# Run the 1.4 flow through global placement with its checks, as CI does
r14-ci-flow: r14-gp
	$(BEVP_R14_CHECK) $(BEVP_R14_RESULTS)/3_3_place_gp.odb
	$(BEVP_R14_SPARE_CHECK) $(BEVP_R14_RESULTS)/3_3_place_gp.odb $(BEVP_R14_SPARE_OPTIONS)
	$(MAKE) --no-print-directory r14-check-floorplan-bad r14-check-cells-bad
	$(MAKE) --no-print-directory r14-spares-bad BEVP_R14_SPARES_ODB=$(BEVP_R14_RESULTS)/3_3_place_gp.odb
	signoff run signoff/bevp_r14.toml -j 8 --early $(BEVP_R14_RESULTS)/3_3_place_gp.odb --out build/signoff-r14-early

# Time each pipeline stage and the issue loop at SS
# Arguments: database, parasitics (empty for estimates), log
bevp_r14_stages = mkdir -p $(BEVP_R14)/stages; \
	set -o pipefail; env BEVP_VARS=$(BEVP_R14_VARS) BEVP_GRADE=sg1200 BEVP_STAGE_ODB=$(1) BEVP_STAGE_SPEF=$(2) \
		openroad -exit -no_splash -threads 4 scripts/stage_report.tcl | tee $(BEVP_R14)/stages/$(3).log \
		| sed -n '/^stage  /,/^issue loop (from/p'

# Time the stages after placement, the clock tree and global route, and on
# the final database
r14-stage-report: $(BEVP_R14_VARS)
	$(call bevp_r14_stages,$(BEVP_R14_RESULTS)/3_place.odb,,place)
	if [ -e $(BEVP_R14_RESULTS)/4_cts.odb ]; then $(call bevp_r14_stages,$(BEVP_R14_RESULTS)/4_cts.odb,,cts); fi
	if [ -e $(BEVP_R14_RESULTS)/5_1_grt.odb ]; then $(call bevp_r14_stages,$(BEVP_R14_RESULTS)/5_1_grt.odb,,grt); fi
	if [ -e $(BEVP_R14_FINAL) ]; then $(call bevp_r14_stages,$(BEVP_R14_FINAL),$(BEVP_R14_ECO)/6_final.spef,final); fi

# Measure the hand-off clock figures at SS, TT and FF
BEVP_R14_CLOCK_REPORT = env BEVP_VARS=$(BEVP_R14_VARS) BEVP_GRADE=sg1200 \
	BEVP_CLOCK_ODB=$(BEVP_R14_FINAL) BEVP_CLOCK_SPEF=$(BEVP_R14_ECO)/6_final.spef \
	openroad -exit -no_splash -threads 1 scripts/clock_report.tcl

r14-clock-handoff: $(BEVP_R14_VARS)
	status=0; \
	for corner in slow typical fast; do \
		BEVP_CLOCK_CORNER=$$corner $(BEVP_R14_CLOCK_REPORT) || status=1; \
	done; \
	exit $$status

# Show the typical corner failing on a clk limit of 100 ps
r14-clock-handoff-bad: $(BEVP_R14_VARS)
	set -o pipefail; if BEVP_CLOCK_CORNER=typical BEVP_CLK_LIMIT=100 $(BEVP_R14_CLOCK_REPORT) \
		| tee $(BEVP_R14_WORK)/clock-handoff-bad.log; then \
		echo "r14-clock-handoff-bad: the report passed a 100 ps limit"; exit 1; \
	elif grep -q '^clock_report: FAIL at the typical corner$$' $(BEVP_R14_WORK)/clock-handoff-bad.log; then \
		echo "r14-clock-handoff-bad: failed as expected"; \
	else \
		echo "r14-clock-handoff-bad: failed before the limit check"; exit 1; \
	fi

# Shift every chain of the final netlist
r14-scan-shift:
	$(BEVP_PYTHON) scripts/scan_shift.py --odb $(BEVP_R14_FINAL) $(BEVP_R14_SPARE_OPTIONS) --build $(BEVP_R14)/scan/shift

# Show the shift simulation failing on a netlist with one SI pin moved to scan_mode
r14-scan-shift-bad:
	mkdir -p $(BEVP_R14)/scan
	echo "read_db $(BEVP_R14_FINAL); write_verilog $(BEVP_R14)/scan/bevp_scan_bad.v" | openroad -no_splash -exit
	sed -i '0,/\.SI(/s/\.SI([^)]*)/.SI(scan_mode)/' $(BEVP_R14)/scan/bevp_scan_bad.v
	set -o pipefail; if $(BEVP_PYTHON) scripts/scan_shift.py --netlist $(BEVP_R14)/scan/bevp_scan_bad.v $(BEVP_R14_SPARE_OPTIONS) --build $(BEVP_R14)/scan/shift-bad \
		| tee $(BEVP_R14)/scan/shift-bad.log; then \
		echo "r14-scan-shift-bad: a broken chain passed"; exit 1; \
	elif grep -q '^FAIL chain' $(BEVP_R14)/scan/shift-bad.log; then \
		echo "r14-scan-shift-bad: failed as expected"; \
	else \
		echo "r14-scan-shift-bad: failed before the chain check"; exit 1; \
	fi

# Four-state reset of the 1.4 RTL at 833 ps
r14-reset-x: r14-copy
	$(BEVP_PYTHON) scripts/reset_x.py --rtl $(BEVP_R14_COPY)/rtl --period 833 --build $(BEVP_R14)/scan/reset-x

# Show it failing on 1.4 RTL whose result buffer count has no reset
r14-reset-x-bad: r14-copy
	rm -rf $(BEVP_R14)/scan/reset-x-bad-rtl
	mkdir -p $(BEVP_R14)/scan
	cp -r $(BEVP_R14_COPY)/rtl $(BEVP_R14)/scan/reset-x-bad-rtl
	sed -i "/^      count_q <= 2'd0;$$/d" $(BEVP_R14)/scan/reset-x-bad-rtl/bevp_result.sv
	set -o pipefail; if $(BEVP_PYTHON) scripts/reset_x.py --rtl $(BEVP_R14)/scan/reset-x-bad-rtl --period 833 \
		--build $(BEVP_R14)/scan/reset-x-bad | tee $(BEVP_R14)/scan/reset-x-bad.log; then \
		echo "r14-reset-x-bad: RTL without the count reset passed"; exit 1; \
	elif grep -q 'result_valid is x' $(BEVP_R14)/scan/reset-x-bad.log; then \
		echo "r14-reset-x-bad: failed as expected"; \
	else \
		echo "r14-reset-x-bad: failed before the check"; exit 1; \
	fi

# Issue to accumulator latency of the 1.4 RTL
r14-issue-latency: r14-copy
	$(BEVP_PYTHON) scripts/issue_latency.py --rtl $(BEVP_R14_COPY)/rtl --build $(BEVP_R14)/latency/run

# Show it failing on 1.4 RTL with five stages added before the accumulator
r14-issue-latency-bad: r14-copy
	mkdir -p $(BEVP_R14)/latency
	set -o pipefail; if $(BEVP_PYTHON) scripts/issue_latency.py --rtl $(BEVP_R14_COPY)/rtl --extra-stages 5 \
		--build $(BEVP_R14)/latency/bad | tee $(BEVP_R14)/latency/bad.log; then \
		echo "r14-issue-latency-bad: RTL with five added stages passed"; exit 1; \
	elif grep -q '^issue_latency: [0-9]* cycles .*limit 9: FAIL$$' $(BEVP_R14)/latency/bad.log; then \
		echo "r14-issue-latency-bad: failed as expected"; \
	else \
		echo "r14-issue-latency-bad: failed before the check"; exit 1; \
	fi

# Run the own checks of the speed grade on its final database and RTL
# Every check runs before the target fails, so one miss does not hide another.
r14-final-checks: r14-copy $(BEVP_R14_VARS)
	status=0; \
	$(BEVP_R14_CHECK) $(BEVP_R14_FINAL) || status=1; \
	$(MAKE) --no-print-directory r14-check-spares || status=1; \
	$(MAKE) --no-print-directory r14-clock-handoff || status=1; \
	$(MAKE) --no-print-directory r14-scan-shift || status=1; \
	$(MAKE) --no-print-directory r14-reset-x || status=1; \
	$(MAKE) --no-print-directory r14-issue-latency || status=1; \
	$(MAKE) --no-print-directory r14-check-views || status=1; \
	exit $$status

# Run the sign-off function checks on the 1.4 copy
r14-function: r14-copy
	signoff run signoff/bevp_r14.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff-r14-function

# Build the speed grade to GDS and its views, sign it off and run the own checks
r14-signoff: r14-views
	status=0; \
	signoff run signoff/bevp_r14.toml -j $(SIGNOFF_CORES) --record || status=1; \
	$(MAKE) --no-print-directory r14-final-checks || status=1; \
	exit $$status

# Run the bench on the 1.4 copy at 833 ps, as CI does
.PHONY: r14-ci-function
r14-ci-function: r14-copy
	signoff run signoff/bevp_r14.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff-r14-function

# Draw the final layout, the global router's congestion and the overview of 1.4 for the records
# (needs Xvfb: apt-get install xvfb)
.PHONY: r14-picture
r14-picture:
	$(call bevp_picture,$(BEVP_R14_FINAL),r14-routed.png,1000)
	$(call bevp_picture,$(BEVP_R14_RESULTS)/5_1_grt.odb,r14-congestion.png,1000,BEVP_PICTURE_CONGESTION=1)
	TMPDIR=/tmp openroad -python -exit -no_splash -threads 4 flow/save_overview.py \
		$(BEVP_R14_FINAL) $(BEVP_ROOT)/runs/r14-overview-small.png
include r14/views.mk
include r14/spares.mk

# Test the model of the copy
.PHONY: r14-test-model r14-patch
r14-test-model: r14-copy
	cd $(BEVP_R14_COPY) && $(BEVP_PYTHON) -m pytest -q -p no:cacheprovider tests/model

# Write the 1.4 patch from an edited tree of the revision 3 sources
# Each file of the tree is compared alone, because diff puts one --label on
# every file of a recursive comparison. The base is made afresh from the
# patches of changes 1.1 and 1.3.1. Files that the tree lacks are left out
# rather than deleted.
BEVP_R14_PATCH = eco/bevp-1.4.patch
BEVP_R14_BASE = build/r14/base
BEVP_R14_TREE ?= build/r14/tree
BEVP_R14_FILES = find rtl model tests design.json -type f -not -path '*/__pycache__/*' -not -path '*/.pytest_cache/*'

r14-patch:
	test -f $(BEVP_R14_TREE)/design.json
	rm -rf $(BEVP_R14_BASE)
	mkdir -p $(BEVP_R14_BASE)
	cp -r rtl model tests design.json $(BEVP_R14_BASE)/
	for patch in eco/bevp-1.1.patch eco/bevp-1.3.1.patch; do \
		patch -s -d $(BEVP_R14_BASE) -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	echo "Okra-BEVP release 1.4 (interface revision 3, register port acting on the handshake), applied after eco/bevp-1.3.1.patch; written by make r14-patch" \
		> $(BEVP_R14_PATCH).new
	set -o pipefail; names=$$(cd $(BEVP_R14_TREE) && $(BEVP_R14_FILES) | LC_ALL=C sort) || exit 1; \
	for name in $$names; do \
		diff -uN --label a/$$name --label b/$$name $(BEVP_R14_BASE)/$$name $(BEVP_R14_TREE)/$$name >> $(BEVP_R14_PATCH).new; \
		case $$? in \
			0) ;; \
			1) echo "r14-patch: $$name" ;; \
			*) echo "r14-patch: diff failed on $$name"; exit 1 ;; \
		esac; \
	done
	mv $(BEVP_R14_PATCH).new $(BEVP_R14_PATCH)

# Run the register port's runs of the bench on the copy at two lanes
BEVP_R14_LANES_RUNS = "+test=registers +period_ns=0.833" "+test=reset_register +seed=1 +period_ns=0.833"

.PHONY: r14-sim-lanes r14-register-cut-bad
r14-sim-lanes: r14-copy
	SOURCES=$(BEVP_R14_COPY) scripts/sim_lanes.sh 2 $(BEVP_R14_LANES_RUNS)

# Show the bench's accesses cut by the register reset (run reset_register)
# failing on revision 3 as release 1.3.1 built it, whose register port
# answers a write that its master withdrew
BEVP_R14_CUT_BAD = build/r14/register-cut-bad

r14-register-cut-bad: r14-copy
	rm -rf $(BEVP_R14_CUT_BAD)
	mkdir -p $(BEVP_R14_CUT_BAD)
	cp -r rtl model tests design.json $(BEVP_R14_CUT_BAD)/
	for patch in eco/bevp-1.1.patch eco/bevp-1.3.1.patch; do \
		patch -s -d $(BEVP_R14_CUT_BAD) -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	rm -rf $(BEVP_R14_CUT_BAD)/tests
	cp -r $(BEVP_R14_COPY)/tests $(BEVP_R14_CUT_BAD)/
	set -o pipefail; if SOURCES=$(BEVP_R14_CUT_BAD) scripts/sim_lanes.sh 4 "+test=reset_register +seed=1 +period_ns=0.833" \
		| tee $(BEVP_R14_CUT_BAD)/sim.log; then \
		echo "r14-register-cut-bad: revision 3 of release 1.3.1 passed"; exit 1; \
	elif grep -q 'expected no answer' $(BEVP_R14_CUT_BAD)/build/sim-lanes/lanes4/test=reset_register,seed=1,period_ns=0.833.log; then \
		echo "r14-register-cut-bad: failed as expected"; \
	else \
		echo "r14-register-cut-bad: failed before the check"; exit 1; \
	fi
