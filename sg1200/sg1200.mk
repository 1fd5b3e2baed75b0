# Okra-BEVP release 1.2 targets: the 1,200 MHz speed grade
#
# A copy of the sources with the 1.1 patch and then the 1.2 RTL patch applied
# is built from synthesis in its own folder, with the settings of
# sg1200/config.mk.

BEVP_SG = $(BEVP_ROOT)/build/sg1200
BEVP_SG_COPY = build/sg1200/src
BEVP_SG_DESIGN = build/sg1200/design.json
BEVP_SG_WORK = $(BEVP_SG)/flow
BEVP_SG_RESULTS = $(BEVP_SG_WORK)/results/asap7/bevp/base
BEVP_SG_LOGS = $(BEVP_SG_WORK)/logs/asap7/bevp/base
BEVP_SG_PATCHES = eco/bevp-1.1.patch $(wildcard sg1200/bevp-1.2.patch)
BEVP_SG_RTL = $(addprefix $(BEVP_ROOT)/$(BEVP_SG_COPY)/,$(shell $(BEVP_PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
BEVP_SG_SOURCES = $(sort $(wildcard rtl/*.sv model/*.py tests/bench/*.sv tests/models/*.sv) design.json \
	$(shell find tests/cases -type f | sort))
BEVP_SG_INPUTS = $(sort $(BEVP_SG_PATCHES) $(wildcard sg1200/*.mk sg1200/*.tcl sg1200/*.py) \
	$(wildcard constraints/*.sdc flow/*.tcl flow/*.mk))
bevp_sg_dates = $(BEVP_PYTHON) scripts/keep_dates.py $(BEVP_SG_WORK)/input-dates.json $(BEVP_SG_INPUTS) $(BEVP_SG_SOURCES)

BEVP_SG_ORFS = env TMPDIR=/tmp TERM=dumb $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(BEVP_ROOT)/sg1200/config.mk \
	WORK_HOME=$(BEVP_SG_WORK) \
	NUM_CORES=$(BEVP_CORES) \
	BEVP_ROOT=$(BEVP_ROOT) \
	BEVP_RTL="$(BEVP_SG_RTL)" \
	DONT_USE_CELLS="$(BEVP_DONT_USE)"

.PHONY: sg1200-copy sg1200-synth sg1200-floorplan sg1200-place sg1200-cts sg1200-grt sg1200-route sg1200-finish

# Apply the patches to a copy of the released sources
sg1200-copy: $(BEVP_SG_DESIGN)

$(BEVP_SG_DESIGN): $(BEVP_SG_PATCHES) $(BEVP_SG_SOURCES) sg1200/design.py
	rm -rf $(BEVP_SG_COPY)
	mkdir -p $(BEVP_SG_COPY)
	cp -r rtl model tests design.json $(BEVP_SG_COPY)/
	for patch in $(BEVP_SG_PATCHES); do \
		patch -d $(BEVP_SG_COPY) -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	$(BEVP_PYTHON) sg1200/design.py $(BEVP_SG_COPY)/design.json $@ $(BEVP_SG_COPY)

sg1200-synth: sg1200-copy
	mkdir -p $(BEVP_SG_WORK)
	$(bevp_sg_dates)
	$(call bevp_stale,$(BEVP_SG_RESULTS)/1_1_yosys_canonicalize.rtlil,flow/synth_stall.tcl)
	$(BEVP_SG_ORFS) synth

sg1200-floorplan: sg1200-synth
	$(call bevp_stale,$(BEVP_SG_RESULTS)/2_1_floorplan.odb,flow/floorplan_scan.tcl)
	$(BEVP_SG_ORFS) floorplan

# Put the placed database's free lists in order after global placement, as
# release 1.0 does, so that later stages repeat exactly
BEVP_SG_CANON_STAMP = $(BEVP_SG_RESULTS)/3_3_place_gp.canon
bevp_sg_canon = if [ ! -e $(BEVP_SG_CANON_STAMP) ] || [ $(BEVP_SG_RESULTS)/3_3_place_gp.odb -nt $(BEVP_SG_CANON_STAMP) ]; then \
	BEVP_CANON_IN=$(BEVP_SG_RESULTS)/3_3_place_gp.odb BEVP_CANON_OUT=$(BEVP_SG_RESULTS)/3_3_place_gp.canon.odb \
		openroad -no_init -no_splash -exit flow/canon_db.tcl > $(BEVP_SG_WORK)/canon_db.log 2>&1 \
		|| { tail -n 20 $(BEVP_SG_WORK)/canon_db.log; exit 1; }; \
	tail -n 1 $(BEVP_SG_WORK)/canon_db.log; \
	mv $(BEVP_SG_RESULTS)/3_3_place_gp.canon.odb $(BEVP_SG_RESULTS)/3_3_place_gp.odb && touch $(BEVP_SG_CANON_STAMP); \
	fi

sg1200-gp: sg1200-floorplan
	$(call bevp_stale,$(BEVP_SG_RESULTS)/3_3_place_gp.odb,flow/place_global.tcl flow/scan_stitch.tcl flow/canon_db.tcl)
	$(BEVP_SG_ORFS) 3_3_place_gp
	$(bevp_sg_canon)

sg1200-place: sg1200-gp
	$(call bevp_stale,$(BEVP_SG_RESULTS)/3_5_place_dp.odb,flow/place_repair.tcl)
	$(BEVP_SG_ORFS) place

sg1200-cts: sg1200-place
	$(call bevp_stale,$(BEVP_SG_RESULTS)/4_1_cts.odb,flow/cts_setup.tcl flow/cts_repair.tcl)
	$(BEVP_SG_ORFS) cts

sg1200-grt: sg1200-cts
	$(BEVP_SG_ORFS) grt

sg1200-route: sg1200-cts
	$(BEVP_SG_ORFS) route

sg1200-finish: sg1200-route
	$(call bevp_stale,$(BEVP_SG_LOGS)/6_report.log,flow/final_report.tcl)
	$(BEVP_SG_ORFS) finish

# Run any other ORFS step in the 1.2 build folder
sg1200-orfs-%:
	$(BEVP_SG_ORFS) $*

# Run the electrical ECO on the routed block in three passes
# Each pass is one round of flow/eco.tcl in a session of its own: repair on
# the extracted wires, incremental routing and extraction, then the final
# report. The first pass (flow variant eco_pass1) starts from the routed
# database, and each later pass from the previous pass's final database and
# parasitics. A second round within one session stopped with RSZ-0074. The
# third pass also moves a slow clock leaf's driver that stands far from its
# sinks, where a split of the second pass left two flops 55 um away.
BEVP_SG_ECO = $(BEVP_SG_WORK)/results/asap7/bevp/eco
BEVP_SG_ECO1 = $(BEVP_SG_WORK)/results/asap7/bevp/eco_pass1
BEVP_SG_ECO2 = $(BEVP_SG_WORK)/results/asap7/bevp/eco_pass2
BEVP_SG_FINAL = $(BEVP_SG_ECO)/6_final.odb
BEVP_SG_ECO_SCRIPTS = flow/eco.tcl flow/eco_extract.tcl flow/final_report.tcl

# Arguments: input folder, input SDC, flow variant, more settings
bevp_sg_eco_pass = rm -rf $(BEVP_SG_WORK)/results/asap7/bevp/$(3) $(BEVP_SG_WORK)/logs/asap7/bevp/$(3) \
		$(BEVP_SG_WORK)/reports/asap7/bevp/$(3); \
	mkdir -p $(BEVP_SG_WORK)/results/asap7/bevp/$(3); \
	cp $(1)/6_final.odb $(BEVP_SG_WORK)/results/asap7/bevp/$(3)/5_9_eco_in.odb; \
	cp $(2) $(BEVP_SG_WORK)/results/asap7/bevp/$(3)/5_9_eco_in.sdc; \
	cp $(1)/6_final.spef $(BEVP_SG_WORK)/results/asap7/bevp/$(3)/5_9_eco_in.spef; \
	set -o pipefail; \
	$(BEVP_SG_ORFS) FLOW_VARIANT=$(3) BEVP_ECO_ROUNDS=1 BEVP_ECO_SDC_AFTER_SPEF=1 $(4) \
		run RUN_SCRIPT=$(BEVP_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_9_eco && \
	cp $(BEVP_SG_WORK)/results/asap7/bevp/$(3)/5_9_eco_in.sdc $(BEVP_SG_WORK)/results/asap7/bevp/$(3)/6_1_fill.sdc && \
	$(BEVP_SG_ORFS) FLOW_VARIANT=$(3) do-6_report do-gds

.PHONY: sg1200-eco sg1200-eco-pass1 sg1200-eco-pass2
sg1200-eco-pass1: sg1200-finish
	$(call bevp_stale,$(BEVP_SG_ECO1)/6_final.gds,$(BEVP_SG_ECO_SCRIPTS) $(BEVP_SG_RESULTS)/6_final.odb $(BEVP_SG_RESULTS)/6_final.spef)
	if [ ! -e $(BEVP_SG_ECO1)/6_final.gds ]; then \
		$(call bevp_sg_eco_pass,$(BEVP_SG_RESULTS),$(BEVP_SG_RESULTS)/6_final.sdc,eco_pass1,); \
	fi

sg1200-eco-pass2: sg1200-eco-pass1
	$(call bevp_stale,$(BEVP_SG_ECO2)/6_final.gds,$(BEVP_SG_ECO_SCRIPTS) $(BEVP_SG_ECO1)/6_final.odb $(BEVP_SG_ECO1)/6_final.spef)
	if [ ! -e $(BEVP_SG_ECO2)/6_final.gds ]; then \
		$(call bevp_sg_eco_pass,$(BEVP_SG_ECO1),$(BEVP_SG_ECO1)/6_1_fill.sdc,eco_pass2,); \
	fi

sg1200-eco: sg1200-eco-pass2
	$(call bevp_stale,$(BEVP_SG_ECO)/6_final.gds,$(BEVP_SG_ECO_SCRIPTS) $(BEVP_SG_ECO2)/6_final.odb $(BEVP_SG_ECO2)/6_final.spef)
	if [ ! -e $(BEVP_SG_ECO)/6_final.gds ]; then \
		$(call bevp_sg_eco_pass,$(BEVP_SG_ECO2),$(BEVP_SG_ECO2)/6_1_fill.sdc,eco,BEVP_ECO_LEAF_MOVE=1); \
	fi

# Own checks of the speed grade
BEVP_SG_VARS = $(BEVP_SG_WORK)/objects/asap7/bevp/base/vars.tcl
BEVP_SG_CHECK = openroad -python -exit -no_splash scripts/check_floorplan.py \
	--floorplan-odb $(BEVP_SG_RESULTS)/2_1_floorplan.odb --config sg1200/config.mk --odb

.PHONY: sg1200-check-floorplan sg1200-check-floorplan-bad sg1200-check-cells-bad sg1200-early sg1200-ci-flow \
	sg1200-stage-report sg1200-clock-handoff sg1200-clock-handoff-bad sg1200-scan-shift sg1200-scan-shift-bad \
	sg1200-reset-x sg1200-reset-x-bad sg1200-issue-latency sg1200-issue-latency-bad sg1200-final-checks \
	sg1200-function sg1200-signoff

$(BEVP_SG_VARS): sg1200/config.mk flow/config.mk
	$(BEVP_SG_ORFS) vars > /dev/null

sg1200-check-floorplan: sg1200-place
	$(BEVP_SG_CHECK) $(BEVP_SG_RESULTS)/3_place.odb

# Show the floorplan check failing on a die 2 um wider
sg1200-check-floorplan-bad: sg1200-gp
	openroad -python -exit -no_splash scripts/move_outline.py $(BEVP_SG_RESULTS)/2_1_floorplan.odb $(BEVP_SG_WORK)/floorplan-moved.odb
	set -o pipefail; if openroad -python -exit -no_splash scripts/check_floorplan.py --floorplan-odb $(BEVP_SG_WORK)/floorplan-moved.odb \
		--odb $(BEVP_SG_RESULTS)/3_3_place_gp.odb --config sg1200/config.mk | tee $(BEVP_SG_WORK)/check-floorplan-bad.log; then \
		echo "sg1200-check-floorplan-bad: the check passed a moved outline"; exit 1; \
	elif grep -q '^FAIL die outline' $(BEVP_SG_WORK)/check-floorplan-bad.log; then \
		echo "sg1200-check-floorplan-bad: failed as expected"; \
	else \
		echo "sg1200-check-floorplan-bad: failed before the outline check"; exit 1; \
	fi

# Show the SLVT share check failing on a limit of 1%
sg1200-check-cells-bad: sg1200-gp
	set -o pipefail; if $(BEVP_SG_CHECK) $(BEVP_SG_RESULTS)/3_3_place_gp.odb --slvt-limit 1 \
		| tee $(BEVP_SG_WORK)/check-cells-bad.log; then \
		echo "sg1200-check-cells-bad: the check passed a 1% SLVT limit"; exit 1; \
	elif grep -q '^FAIL SLVT share' $(BEVP_SG_WORK)/check-cells-bad.log; then \
		echo "sg1200-check-cells-bad: failed as expected"; \
	else \
		echo "sg1200-check-cells-bad: failed before the SLVT check"; exit 1; \
	fi

sg1200-early: sg1200-place
	signoff run signoff/bevp_sg1200.toml -j 8 --early $(BEVP_SG_RESULTS)/3_place.odb --out build/signoff-sg1200-early

# Run the 1.2 flow through global placement with its checks, as CI does
sg1200-ci-flow: sg1200-gp
	$(BEVP_SG_CHECK) $(BEVP_SG_RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory sg1200-check-floorplan-bad sg1200-check-cells-bad
	signoff run signoff/bevp_sg1200.toml -j 8 --early $(BEVP_SG_RESULTS)/3_3_place_gp.odb --out build/signoff-sg1200-early

# Time each pipeline stage and the issue loop at SS
# Arguments: database, parasitics (empty for estimates), log
bevp_sg_stages = mkdir -p $(BEVP_SG)/stages; \
	set -o pipefail; env BEVP_VARS=$(BEVP_SG_VARS) BEVP_GRADE=sg1200 BEVP_STAGE_ODB=$(1) BEVP_STAGE_SPEF=$(2) \
		openroad -exit -no_splash -threads 4 scripts/stage_report.tcl | tee $(BEVP_SG)/stages/$(3).log \
		| sed -n '/^stage  /,/^issue loop (from/p'

BEVP_RELEASED_FINAL = $(BEVP_ECO)/6_final.odb

sg1200-stage-report: $(BEVP_SG_VARS)
	$(call bevp_sg_stages,$(BEVP_ECO)/6_final.odb,$(BEVP_ECO)/6_final.spef,release-1.0-at-833)
	$(call bevp_sg_stages,$(BEVP_SG_RESULTS)/3_place.odb,,place)
	if [ -e $(BEVP_SG_FINAL) ]; then $(call bevp_sg_stages,$(BEVP_SG_FINAL),$(BEVP_SG_ECO)/6_final.spef,final); fi

# Measure the hand-off clock figures at SS, TT and FF
BEVP_SG_CLOCK_REPORT = env BEVP_VARS=$(BEVP_SG_VARS) BEVP_GRADE=sg1200 \
	BEVP_CLOCK_ODB=$(BEVP_SG_FINAL) BEVP_CLOCK_SPEF=$(BEVP_SG_ECO)/6_final.spef \
	openroad -exit -no_splash -threads 1 scripts/clock_report.tcl

sg1200-clock-handoff: $(BEVP_SG_VARS)
	status=0; \
	for corner in slow typical fast; do \
		BEVP_CLOCK_CORNER=$$corner $(BEVP_SG_CLOCK_REPORT) || status=1; \
	done; \
	exit $$status

# Show the typical corner failing on a clk limit of 100 ps
sg1200-clock-handoff-bad: $(BEVP_SG_VARS)
	set -o pipefail; if BEVP_CLOCK_CORNER=typical BEVP_CLK_LIMIT=100 $(BEVP_SG_CLOCK_REPORT) \
		| tee $(BEVP_SG_WORK)/clock-handoff-bad.log; then \
		echo "sg1200-clock-handoff-bad: the report passed a 100 ps limit"; exit 1; \
	elif grep -q '^clock_report: FAIL at the typical corner$$' $(BEVP_SG_WORK)/clock-handoff-bad.log; then \
		echo "sg1200-clock-handoff-bad: failed as expected"; \
	else \
		echo "sg1200-clock-handoff-bad: failed before the limit check"; exit 1; \
	fi

# Shift every chain of the final netlist
sg1200-scan-shift:
	$(BEVP_PYTHON) scripts/scan_shift.py --odb $(BEVP_SG_FINAL) --build $(BEVP_SG)/scan/shift

# Show the shift simulation failing on a netlist with one SI pin moved to scan_mode
sg1200-scan-shift-bad:
	mkdir -p $(BEVP_SG)/scan
	echo "read_db $(BEVP_SG_FINAL); write_verilog $(BEVP_SG)/scan/bevp_scan_bad.v" | openroad -no_splash -exit
	sed -i '0,/\.SI(/s/\.SI([^)]*)/.SI(scan_mode)/' $(BEVP_SG)/scan/bevp_scan_bad.v
	set -o pipefail; if $(BEVP_PYTHON) scripts/scan_shift.py --netlist $(BEVP_SG)/scan/bevp_scan_bad.v --build $(BEVP_SG)/scan/shift-bad \
		| tee $(BEVP_SG)/scan/shift-bad.log; then \
		echo "sg1200-scan-shift-bad: a broken chain passed"; exit 1; \
	elif grep -q '^FAIL chain' $(BEVP_SG)/scan/shift-bad.log; then \
		echo "sg1200-scan-shift-bad: failed as expected"; \
	else \
		echo "sg1200-scan-shift-bad: failed before the chain check"; exit 1; \
	fi

# Four-state reset of the 1.2 RTL at 833 ps
sg1200-reset-x: sg1200-copy
	$(BEVP_PYTHON) scripts/reset_x.py --rtl $(BEVP_SG_COPY)/rtl --period 833 --build $(BEVP_SG)/scan/reset-x

# Show it failing on 1.2 RTL whose result buffer count has no reset
sg1200-reset-x-bad: sg1200-copy
	rm -rf $(BEVP_SG)/scan/reset-x-bad-rtl
	mkdir -p $(BEVP_SG)/scan
	cp -r $(BEVP_SG_COPY)/rtl $(BEVP_SG)/scan/reset-x-bad-rtl
	sed -i "/^      count_q <= 2'd0;$$/d" $(BEVP_SG)/scan/reset-x-bad-rtl/bevp_result.sv
	set -o pipefail; if $(BEVP_PYTHON) scripts/reset_x.py --rtl $(BEVP_SG)/scan/reset-x-bad-rtl --period 833 \
		--build $(BEVP_SG)/scan/reset-x-bad | tee $(BEVP_SG)/scan/reset-x-bad.log; then \
		echo "sg1200-reset-x-bad: RTL without the count reset passed"; exit 1; \
	elif grep -q 'result_valid is x' $(BEVP_SG)/scan/reset-x-bad.log; then \
		echo "sg1200-reset-x-bad: failed as expected"; \
	else \
		echo "sg1200-reset-x-bad: failed before the check"; exit 1; \
	fi

# Issue to accumulator latency of the 1.2 RTL
sg1200-issue-latency: sg1200-copy
	$(BEVP_PYTHON) scripts/issue_latency.py --rtl $(BEVP_SG_COPY)/rtl --build $(BEVP_SG)/latency/run

# Show it failing on 1.2 RTL with five stages added before the accumulator
sg1200-issue-latency-bad: sg1200-copy
	mkdir -p $(BEVP_SG)/latency
	set -o pipefail; if $(BEVP_PYTHON) scripts/issue_latency.py --rtl $(BEVP_SG_COPY)/rtl --extra-stages 5 \
		--build $(BEVP_SG)/latency/bad | tee $(BEVP_SG)/latency/bad.log; then \
		echo "sg1200-issue-latency-bad: RTL with five added stages passed"; exit 1; \
	elif grep -q '^issue_latency: [0-9]* cycles .*limit 9: FAIL$$' $(BEVP_SG)/latency/bad.log; then \
		echo "sg1200-issue-latency-bad: failed as expected"; \
	else \
		echo "sg1200-issue-latency-bad: failed before the check"; exit 1; \
	fi

# Run the own checks of the speed grade on its final database and RTL
# Every check runs before the target fails, so one miss does not hide another.
sg1200-final-checks: sg1200-copy $(BEVP_SG_VARS)
	status=0; \
	$(BEVP_SG_CHECK) $(BEVP_SG_FINAL) || status=1; \
	$(MAKE) --no-print-directory sg1200-clock-handoff || status=1; \
	$(MAKE) --no-print-directory sg1200-scan-shift || status=1; \
	$(MAKE) --no-print-directory sg1200-reset-x || status=1; \
	$(MAKE) --no-print-directory sg1200-issue-latency || status=1; \
	$(MAKE) --no-print-directory sg1200-check-views || status=1; \
	exit $$status

# Run the sign-off function checks on the 1.2 copy
sg1200-function: sg1200-copy
	signoff run signoff/bevp_sg1200.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff-sg1200-function

# Build the speed grade to GDS and its views, sign it off and run the own checks
sg1200-signoff: sg1200-views
	status=0; \
	signoff run signoff/bevp_sg1200.toml -j $(SIGNOFF_CORES) --record || status=1; \
	$(MAKE) --no-print-directory sg1200-final-checks || status=1; \
	exit $$status

# Run the bench on the 1.2 copy at 833 ps, as CI does
.PHONY: sg1200-ci-function
sg1200-ci-function: sg1200-copy
	signoff run signoff/bevp_sg1200.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff-sg1200-function

# Draw the final layout, the global router's congestion and the overview of 1.2 for the records
# (needs Xvfb: apt-get install xvfb)
.PHONY: sg1200-picture
sg1200-picture:
	$(call bevp_picture,$(BEVP_SG_FINAL),sg1200-routed.png,1000)
	$(call bevp_picture,$(BEVP_SG_RESULTS)/5_1_grt.odb,sg1200-congestion.png,1000,BEVP_PICTURE_CONGESTION=1)
	TMPDIR=/tmp openroad -python -exit -no_splash -threads 4 flow/save_overview.py \
		$(BEVP_SG_FINAL) $(BEVP_ROOT)/runs/sg1200-overview-small.png
