# Okra-BEVP release 1.3 targets: the 1,200 MHz part with spare cells

BEVP_R13 = $(BEVP_ROOT)/build/r13
BEVP_R13_COPY = build/r13/src
BEVP_R13_DESIGN = build/r13/design.json
BEVP_R13_WORK = $(BEVP_R13)/flow
BEVP_R13_RESULTS = $(BEVP_R13_WORK)/results/asap7/bevp/base
BEVP_R13_LOGS = $(BEVP_R13_WORK)/logs/asap7/bevp/base
BEVP_R13_PATCHES = eco/bevp-1.1.patch
BEVP_R13_RTL = $(addprefix $(BEVP_ROOT)/$(BEVP_R13_COPY)/,$(shell $(BEVP_PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
BEVP_R13_SOURCES = $(sort $(wildcard rtl/*.sv model/*.py tests/bench/*.sv tests/models/*.sv) design.json \
	$(shell find tests/cases -type f | sort))
BEVP_R13_INPUTS = $(sort $(BEVP_R13_PATCHES) $(wildcard r13/*.mk r13/*.tcl sg1200/*.mk sg1200/*.py) \
	$(wildcard constraints/*.sdc flow/*.tcl flow/*.mk))
bevp_r13_dates = $(BEVP_PYTHON) scripts/keep_dates.py $(BEVP_R13_WORK)/input-dates.json $(BEVP_R13_INPUTS) $(BEVP_R13_SOURCES)

BEVP_R13_ORFS = env TMPDIR=/tmp TERM=dumb $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(BEVP_ROOT)/r13/config.mk \
	WORK_HOME=$(BEVP_R13_WORK) \
	NUM_CORES=$(BEVP_CORES) \
	BEVP_ROOT=$(BEVP_ROOT) \
	BEVP_RTL="$(BEVP_R13_RTL)" \
	DONT_USE_CELLS="$(BEVP_DONT_USE)"

# Hooks of the placement and clock tree stages
BEVP_R13_PLACE_HOOKS = flow/place_repair.tcl $(wildcard r13/place_repair.tcl)
BEVP_R13_CTS_HOOKS = flow/cts_setup.tcl flow/cts_repair.tcl $(wildcard r13/cts_*.tcl)

.PHONY: r13-copy r13-synth r13-floorplan r13-place r13-cts r13-grt r13-route r13-finish

# Apply the patches to a copy of the released sources
r13-copy: $(BEVP_R13_DESIGN)

$(BEVP_R13_DESIGN): $(BEVP_R13_PATCHES) $(BEVP_R13_SOURCES) sg1200/design.py
	rm -rf $(BEVP_R13_COPY)
	mkdir -p $(BEVP_R13_COPY)
	cp -r rtl model tests design.json $(BEVP_R13_COPY)/
	for patch in $(BEVP_R13_PATCHES); do \
		patch -d $(BEVP_R13_COPY) -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	$(BEVP_PYTHON) sg1200/design.py $(BEVP_R13_COPY)/design.json $@ $(BEVP_R13_COPY)

r13-synth: r13-copy
	mkdir -p $(BEVP_R13_WORK)
	$(bevp_r13_dates)
	$(call bevp_stale,$(BEVP_R13_RESULTS)/1_1_yosys_canonicalize.rtlil,flow/synth_stall.tcl)
	$(BEVP_R13_ORFS) synth

r13-floorplan: r13-synth
	$(call bevp_stale,$(BEVP_R13_RESULTS)/2_1_floorplan.odb,flow/floorplan_scan.tcl)
	$(BEVP_R13_ORFS) floorplan

# Put the placed database's free lists in order after global placement, as
# release 1.0 does, so that later stages repeat exactly
BEVP_R13_CANON_STAMP = $(BEVP_R13_RESULTS)/3_3_place_gp.canon
bevp_r13_canon = if [ ! -e $(BEVP_R13_CANON_STAMP) ] || [ $(BEVP_R13_RESULTS)/3_3_place_gp.odb -nt $(BEVP_R13_CANON_STAMP) ]; then \
	BEVP_CANON_IN=$(BEVP_R13_RESULTS)/3_3_place_gp.odb BEVP_CANON_OUT=$(BEVP_R13_RESULTS)/3_3_place_gp.canon.odb \
		openroad -no_init -no_splash -exit flow/canon_db.tcl > $(BEVP_R13_WORK)/canon_db.log 2>&1 \
		|| { tail -n 20 $(BEVP_R13_WORK)/canon_db.log; exit 1; }; \
	tail -n 1 $(BEVP_R13_WORK)/canon_db.log; \
	mv $(BEVP_R13_RESULTS)/3_3_place_gp.canon.odb $(BEVP_R13_RESULTS)/3_3_place_gp.odb && touch $(BEVP_R13_CANON_STAMP); \
	fi

r13-gp: r13-floorplan
	$(call bevp_stale,$(BEVP_R13_RESULTS)/3_3_place_gp.odb,r13/place_global.tcl r13/scan_stitch.tcl r13/place_spares.tcl flow/canon_db.tcl)
	$(BEVP_R13_ORFS) 3_3_place_gp
	$(bevp_r13_canon)

r13-place: r13-gp
	$(call bevp_stale,$(BEVP_R13_RESULTS)/3_5_place_dp.odb,$(BEVP_R13_PLACE_HOOKS))
	$(BEVP_R13_ORFS) place

r13-cts: r13-place
	$(call bevp_stale,$(BEVP_R13_RESULTS)/4_1_cts.odb,$(BEVP_R13_CTS_HOOKS))
	$(BEVP_R13_ORFS) cts

r13-grt: r13-cts
	$(BEVP_R13_ORFS) grt

r13-route: r13-cts
	$(BEVP_R13_ORFS) route

r13-finish: r13-route
	$(call bevp_stale,$(BEVP_R13_LOGS)/6_report.log,flow/final_report.tcl)
	$(BEVP_R13_ORFS) finish

# Run any other ORFS step in the 1.2 build folder
r13-orfs-%:
	$(BEVP_R13_ORFS) $*

# Run the electrical ECO on the routed block in two passes
# Each pass is one round of r13/eco.tcl in a session of its own: repair on
# the extracted wires, incremental routing and extraction, then the final
# report. The first pass (flow variant eco_pass1) starts from the routed
# database, and the second from the first pass's final database and
# parasitics. A second round within one session stopped with RSZ-0074.
# The final database (flow variant eco) is that of the second pass. A third
# pass, as release 1.2 runs, stopped in its setup repair with RSZ-0074 in
# run r13-b and in detailed routing with DRT-1231 in run r13-c, on nets that
# the pass had not touched, and it is left out.
BEVP_R13_ECO = $(BEVP_R13_WORK)/results/asap7/bevp/eco
BEVP_R13_ECO1 = $(BEVP_R13_WORK)/results/asap7/bevp/eco_pass1
BEVP_R13_ECO2 = $(BEVP_R13_WORK)/results/asap7/bevp/eco_pass2
BEVP_R13_FINAL = $(BEVP_R13_ECO)/6_final.odb
BEVP_R13_ECO_SCRIPTS = r13/eco.tcl flow/eco_extract.tcl flow/final_report.tcl

# Arguments: input folder, input SDC, flow variant, more settings
bevp_r13_eco_pass = rm -rf $(BEVP_R13_WORK)/results/asap7/bevp/$(3) $(BEVP_R13_WORK)/logs/asap7/bevp/$(3) \
		$(BEVP_R13_WORK)/reports/asap7/bevp/$(3); \
	mkdir -p $(BEVP_R13_WORK)/results/asap7/bevp/$(3); \
	cp $(1)/6_final.odb $(BEVP_R13_WORK)/results/asap7/bevp/$(3)/5_9_eco_in.odb; \
	cp $(2) $(BEVP_R13_WORK)/results/asap7/bevp/$(3)/5_9_eco_in.sdc; \
	cp $(1)/6_final.spef $(BEVP_R13_WORK)/results/asap7/bevp/$(3)/5_9_eco_in.spef; \
	set -o pipefail; \
	$(BEVP_R13_ORFS) FLOW_VARIANT=$(3) BEVP_ECO_ROUNDS=1 BEVP_ECO_SDC_AFTER_SPEF=1 $(4) \
		run RUN_SCRIPT=$(BEVP_ROOT)/r13/eco.tcl RUN_LOG_NAME_STEM=5_9_eco && \
	cp $(BEVP_R13_WORK)/results/asap7/bevp/$(3)/5_9_eco_in.sdc $(BEVP_R13_WORK)/results/asap7/bevp/$(3)/6_1_fill.sdc && \
	$(BEVP_R13_ORFS) FLOW_VARIANT=$(3) do-6_report do-gds

.PHONY: r13-eco r13-eco-pass1 r13-eco-pass2
r13-eco-pass1: r13-finish
	$(call bevp_stale,$(BEVP_R13_ECO1)/6_final.gds,$(BEVP_R13_ECO_SCRIPTS) $(BEVP_R13_RESULTS)/6_final.odb $(BEVP_R13_RESULTS)/6_final.spef)
	if [ ! -e $(BEVP_R13_ECO1)/6_final.gds ]; then \
		$(call bevp_r13_eco_pass,$(BEVP_R13_RESULTS),$(BEVP_R13_RESULTS)/6_final.sdc,eco_pass1,); \
	fi

r13-eco-pass2: r13-eco-pass1
	$(call bevp_stale,$(BEVP_R13_ECO2)/6_final.gds,$(BEVP_R13_ECO_SCRIPTS) $(BEVP_R13_ECO1)/6_final.odb $(BEVP_R13_ECO1)/6_final.spef)
	if [ ! -e $(BEVP_R13_ECO2)/6_final.gds ]; then \
		$(call bevp_r13_eco_pass,$(BEVP_R13_ECO1),$(BEVP_R13_ECO1)/6_1_fill.sdc,eco_pass2,); \
	fi

r13-eco: r13-eco-pass2
	$(call bevp_stale,$(BEVP_R13_ECO)/6_final.gds,$(BEVP_R13_ECO2)/6_final.gds)
	if [ ! -e $(BEVP_R13_ECO)/6_final.gds ]; then \
		rm -rf $(BEVP_R13_ECO) && mkdir -p $(BEVP_R13_ECO) && \
		cp -p $(BEVP_R13_ECO2)/6_* $(BEVP_R13_ECO)/; \
	fi

# Own checks of the speed grade
BEVP_R13_VARS = $(BEVP_R13_WORK)/objects/asap7/bevp/base/vars.tcl
BEVP_R13_CHECK = openroad -python -exit -no_splash scripts/check_floorplan.py \
	--floorplan-odb $(BEVP_R13_RESULTS)/2_1_floorplan.odb --config r13/config.mk $(BEVP_R13_SPARE_OPTIONS) --odb

.PHONY: r13-check-floorplan r13-check-floorplan-bad r13-check-cells-bad r13-early r13-ci-flow \
	r13-stage-report r13-clock-handoff r13-clock-handoff-bad r13-scan-shift r13-scan-shift-bad \
	r13-reset-x r13-reset-x-bad r13-issue-latency r13-issue-latency-bad r13-final-checks \
	r13-function r13-signoff

$(BEVP_R13_VARS): r13/config.mk flow/config.mk
	$(BEVP_R13_ORFS) vars > /dev/null

r13-check-floorplan: r13-place
	$(BEVP_R13_CHECK) $(BEVP_R13_RESULTS)/3_place.odb

# Show the floorplan check failing on a die 2 um wider
r13-check-floorplan-bad: r13-gp
	openroad -python -exit -no_splash scripts/move_outline.py $(BEVP_R13_RESULTS)/2_1_floorplan.odb $(BEVP_R13_WORK)/floorplan-moved.odb
	set -o pipefail; if openroad -python -exit -no_splash scripts/check_floorplan.py --floorplan-odb $(BEVP_R13_WORK)/floorplan-moved.odb \
		--odb $(BEVP_R13_RESULTS)/3_3_place_gp.odb --config r13/config.mk $(BEVP_R13_SPARE_OPTIONS) | tee $(BEVP_R13_WORK)/check-floorplan-bad.log; then \
		echo "r13-check-floorplan-bad: the check passed a moved outline"; exit 1; \
	elif grep -q '^FAIL die outline' $(BEVP_R13_WORK)/check-floorplan-bad.log; then \
		echo "r13-check-floorplan-bad: failed as expected"; \
	else \
		echo "r13-check-floorplan-bad: failed before the outline check"; exit 1; \
	fi

# Show the SLVT share check failing on a limit of 1%
r13-check-cells-bad: r13-gp
	set -o pipefail; if $(BEVP_R13_CHECK) $(BEVP_R13_RESULTS)/3_3_place_gp.odb --slvt-limit 1 \
		| tee $(BEVP_R13_WORK)/check-cells-bad.log; then \
		echo "r13-check-cells-bad: the check passed a 1% SLVT limit"; exit 1; \
	elif grep -q '^FAIL SLVT share' $(BEVP_R13_WORK)/check-cells-bad.log; then \
		echo "r13-check-cells-bad: failed as expected"; \
	else \
		echo "r13-check-cells-bad: failed before the SLVT check"; exit 1; \
	fi

r13-early: r13-place
	signoff run signoff/bevp_r13.toml -j 8 --early $(BEVP_R13_RESULTS)/3_place.odb --out build/signoff-r13-early

# Run the 1.2 flow through global placement with its checks, as CI does
r13-ci-flow: r13-gp
	$(BEVP_R13_CHECK) $(BEVP_R13_RESULTS)/3_3_place_gp.odb
	$(BEVP_R13_SPARE_CHECK) $(BEVP_R13_RESULTS)/3_3_place_gp.odb $(BEVP_R13_SPARE_OPTIONS)
	$(MAKE) --no-print-directory r13-check-floorplan-bad r13-check-cells-bad
	$(MAKE) --no-print-directory r13-spares-bad BEVP_R13_SPARES_ODB=$(BEVP_R13_RESULTS)/3_3_place_gp.odb
	signoff run signoff/bevp_r13.toml -j 8 --early $(BEVP_R13_RESULTS)/3_3_place_gp.odb --out build/signoff-r13-early

# Time each pipeline stage and the issue loop at SS
# Arguments: database, parasitics (empty for estimates), log
bevp_r13_stages = mkdir -p $(BEVP_R13)/stages; \
	set -o pipefail; env BEVP_VARS=$(BEVP_R13_VARS) BEVP_GRADE=sg1200 BEVP_STAGE_ODB=$(1) BEVP_STAGE_SPEF=$(2) \
		openroad -exit -no_splash -threads 4 scripts/stage_report.tcl | tee $(BEVP_R13)/stages/$(3).log \
		| sed -n '/^stage  /,/^issue loop (from/p'

# Time the stages after placement, the clock tree and global route, and on
# the final database
r13-stage-report: $(BEVP_R13_VARS)
	$(call bevp_r13_stages,$(BEVP_R13_RESULTS)/3_place.odb,,place)
	if [ -e $(BEVP_R13_RESULTS)/4_cts.odb ]; then $(call bevp_r13_stages,$(BEVP_R13_RESULTS)/4_cts.odb,,cts); fi
	if [ -e $(BEVP_R13_RESULTS)/5_1_grt.odb ]; then $(call bevp_r13_stages,$(BEVP_R13_RESULTS)/5_1_grt.odb,,grt); fi
	if [ -e $(BEVP_R13_FINAL) ]; then $(call bevp_r13_stages,$(BEVP_R13_FINAL),$(BEVP_R13_ECO)/6_final.spef,final); fi

# Measure the hand-off clock figures at SS, TT and FF
BEVP_R13_CLOCK_REPORT = env BEVP_VARS=$(BEVP_R13_VARS) BEVP_GRADE=sg1200 \
	BEVP_CLOCK_ODB=$(BEVP_R13_FINAL) BEVP_CLOCK_SPEF=$(BEVP_R13_ECO)/6_final.spef \
	openroad -exit -no_splash -threads 1 scripts/clock_report.tcl

r13-clock-handoff: $(BEVP_R13_VARS)
	status=0; \
	for corner in slow typical fast; do \
		BEVP_CLOCK_CORNER=$$corner $(BEVP_R13_CLOCK_REPORT) || status=1; \
	done; \
	exit $$status

# Show the typical corner failing on a clk limit of 100 ps
r13-clock-handoff-bad: $(BEVP_R13_VARS)
	set -o pipefail; if BEVP_CLOCK_CORNER=typical BEVP_CLK_LIMIT=100 $(BEVP_R13_CLOCK_REPORT) \
		| tee $(BEVP_R13_WORK)/clock-handoff-bad.log; then \
		echo "r13-clock-handoff-bad: the report passed a 100 ps limit"; exit 1; \
	elif grep -q '^clock_report: FAIL at the typical corner$$' $(BEVP_R13_WORK)/clock-handoff-bad.log; then \
		echo "r13-clock-handoff-bad: failed as expected"; \
	else \
		echo "r13-clock-handoff-bad: failed before the limit check"; exit 1; \
	fi

# Shift every chain of the final netlist
r13-scan-shift:
	$(BEVP_PYTHON) scripts/scan_shift.py --odb $(BEVP_R13_FINAL) $(BEVP_R13_SPARE_OPTIONS) --build $(BEVP_R13)/scan/shift

# Show the shift simulation failing on a netlist with one SI pin moved to scan_mode
r13-scan-shift-bad:
	mkdir -p $(BEVP_R13)/scan
	echo "read_db $(BEVP_R13_FINAL); write_verilog $(BEVP_R13)/scan/bevp_scan_bad.v" | openroad -no_splash -exit
	sed -i '0,/\.SI(/s/\.SI([^)]*)/.SI(scan_mode)/' $(BEVP_R13)/scan/bevp_scan_bad.v
	set -o pipefail; if $(BEVP_PYTHON) scripts/scan_shift.py --netlist $(BEVP_R13)/scan/bevp_scan_bad.v $(BEVP_R13_SPARE_OPTIONS) --build $(BEVP_R13)/scan/shift-bad \
		| tee $(BEVP_R13)/scan/shift-bad.log; then \
		echo "r13-scan-shift-bad: a broken chain passed"; exit 1; \
	elif grep -q '^FAIL chain' $(BEVP_R13)/scan/shift-bad.log; then \
		echo "r13-scan-shift-bad: failed as expected"; \
	else \
		echo "r13-scan-shift-bad: failed before the chain check"; exit 1; \
	fi

# Four-state reset of the 1.2 RTL at 833 ps
r13-reset-x: r13-copy
	$(BEVP_PYTHON) scripts/reset_x.py --rtl $(BEVP_R13_COPY)/rtl --period 833 --build $(BEVP_R13)/scan/reset-x

# Show it failing on 1.2 RTL whose result buffer count has no reset
r13-reset-x-bad: r13-copy
	rm -rf $(BEVP_R13)/scan/reset-x-bad-rtl
	mkdir -p $(BEVP_R13)/scan
	cp -r $(BEVP_R13_COPY)/rtl $(BEVP_R13)/scan/reset-x-bad-rtl
	sed -i "/^      count_q <= 2'd0;$$/d" $(BEVP_R13)/scan/reset-x-bad-rtl/bevp_result.sv
	set -o pipefail; if $(BEVP_PYTHON) scripts/reset_x.py --rtl $(BEVP_R13)/scan/reset-x-bad-rtl --period 833 \
		--build $(BEVP_R13)/scan/reset-x-bad | tee $(BEVP_R13)/scan/reset-x-bad.log; then \
		echo "r13-reset-x-bad: RTL without the count reset passed"; exit 1; \
	elif grep -q 'result_valid is x' $(BEVP_R13)/scan/reset-x-bad.log; then \
		echo "r13-reset-x-bad: failed as expected"; \
	else \
		echo "r13-reset-x-bad: failed before the check"; exit 1; \
	fi

# Issue to accumulator latency of the 1.2 RTL
r13-issue-latency: r13-copy
	$(BEVP_PYTHON) scripts/issue_latency.py --rtl $(BEVP_R13_COPY)/rtl --build $(BEVP_R13)/latency/run

# Show it failing on 1.2 RTL with five stages added before the accumulator
r13-issue-latency-bad: r13-copy
	mkdir -p $(BEVP_R13)/latency
	set -o pipefail; if $(BEVP_PYTHON) scripts/issue_latency.py --rtl $(BEVP_R13_COPY)/rtl --extra-stages 5 \
		--build $(BEVP_R13)/latency/bad | tee $(BEVP_R13)/latency/bad.log; then \
		echo "r13-issue-latency-bad: RTL with five added stages passed"; exit 1; \
	elif grep -q '^issue_latency: [0-9]* cycles .*limit 9: FAIL$$' $(BEVP_R13)/latency/bad.log; then \
		echo "r13-issue-latency-bad: failed as expected"; \
	else \
		echo "r13-issue-latency-bad: failed before the check"; exit 1; \
	fi

# Run the own checks of the speed grade on its final database and RTL
# Every check runs before the target fails, so one miss does not hide another.
r13-final-checks: r13-copy $(BEVP_R13_VARS)
	status=0; \
	$(BEVP_R13_CHECK) $(BEVP_R13_FINAL) || status=1; \
	$(MAKE) --no-print-directory r13-check-spares || status=1; \
	$(MAKE) --no-print-directory r13-clock-handoff || status=1; \
	$(MAKE) --no-print-directory r13-scan-shift || status=1; \
	$(MAKE) --no-print-directory r13-reset-x || status=1; \
	$(MAKE) --no-print-directory r13-issue-latency || status=1; \
	$(MAKE) --no-print-directory r13-check-views || status=1; \
	exit $$status

# Run the sign-off function checks on the 1.2 copy
r13-function: r13-copy
	signoff run signoff/bevp_r13.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff-r13-function

# Build the speed grade to GDS and its views, sign it off and run the own checks
r13-signoff: r13-views
	status=0; \
	signoff run signoff/bevp_r13.toml -j $(SIGNOFF_CORES) --record || status=1; \
	$(MAKE) --no-print-directory r13-final-checks || status=1; \
	exit $$status

# Run the bench on the 1.2 copy at 833 ps, as CI does
.PHONY: r13-ci-function
r13-ci-function: r13-copy
	signoff run signoff/bevp_r13.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff-r13-function

# Draw the final layout, the global router's congestion and the overview of 1.2 for the records
# (needs Xvfb: apt-get install xvfb)
.PHONY: r13-picture
r13-picture:
	$(call bevp_picture,$(BEVP_R13_FINAL),r13-routed.png,1000)
	$(call bevp_picture,$(BEVP_R13_RESULTS)/5_1_grt.odb,r13-congestion.png,1000,BEVP_PICTURE_CONGESTION=1)
	TMPDIR=/tmp openroad -python -exit -no_splash -threads 4 flow/save_overview.py \
		$(BEVP_R13_FINAL) $(BEVP_ROOT)/runs/r13-overview-small.png
include r13/views.mk
include r13/spares.mk
