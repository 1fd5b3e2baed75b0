# Okra-BEVP flow targets

BEVP_ROOT := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
BEVP_WORK ?= $(BEVP_ROOT)/build/flow
BEVP_RESULTS = $(BEVP_WORK)/results/asap7/bevp/base
BEVP_PYTHON ?= python3

# Take the RTL list from design.json unless it is given
BEVP_RTL ?= $(shell $(BEVP_PYTHON) -c 'import json, sys; print(" ".join("$(BEVP_ROOT)/" + name for name in json.load(open("$(BEVP_ROOT)/design.json"))["files"]))')

# Keep DFFHQx4 out, because it has no scan twin. The platform sets
# DONT_USE_CELLS itself, so the whole list goes on the command line.
BEVP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Pin the thread count, so that a run repeats exactly
BEVP_CORES ?= 8

# Build at another lane count only for the trial that chooses LANES
BEVP_LANES ?=
BEVP_PARAMS = $(if $(BEVP_LANES),VERILOG_TOP_PARAMS="LANES $(BEVP_LANES)")

BEVP_ORFS = env TMPDIR=/tmp TERM=dumb $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(BEVP_ROOT)/flow/config.mk \
	WORK_HOME=$(BEVP_WORK) \
	NUM_CORES=$(BEVP_CORES) \
	$(BEVP_PARAMS) \
	BEVP_ROOT=$(BEVP_ROOT) \
	BEVP_RTL="$(BEVP_RTL)" \
	DONT_USE_CELLS="$(BEVP_DONT_USE)"

# Drop a stage result that is older than its own hooks
# ORFS tracks its inputs by date but not the PRE and POST hooks.
bevp_stale = for hook in $(2); do \
	if [ -e $(1) ] && [ $$hook -nt $(1) ]; then echo "$$hook changed, rerunning $(notdir $(1))"; rm -f $(1); fi; \
	done

# Give unchanged inputs the date of their last build
# A fresh checkout dates every file now, which would rebuild every stage.
BEVP_INPUTS = $(sort $(wildcard rtl/*.sv constraints/*.sdc flow/*.tcl flow/*.mk design.json))
bevp_dates = $(BEVP_PYTHON) scripts/keep_dates.py $(BEVP_WORK)/input-dates.json $(BEVP_INPUTS)

.PHONY: synth floorplan place canon-db-bad check-floorplan check-floorplan-bad early ci-flow picture

synth:
	$(bevp_dates)
	$(call bevp_stale,$(BEVP_RESULTS)/1_1_yosys_canonicalize.rtlil,flow/synth_stall.tcl)
	$(BEVP_ORFS) synth

floorplan: synth
	$(call bevp_stale,$(BEVP_RESULTS)/2_1_floorplan.odb,flow/floorplan_scan.tcl)
	$(BEVP_ORFS) floorplan

# Put the placed database's free lists in order, once after each global
# placement, so that the later stages and the router repeat exactly
BEVP_CANON_STAMP = $(BEVP_RESULTS)/3_3_place_gp.canon
bevp_canon = if [ ! -e $(BEVP_CANON_STAMP) ] || [ $(BEVP_RESULTS)/3_3_place_gp.odb -nt $(BEVP_CANON_STAMP) ]; then \
	BEVP_CANON_IN=$(BEVP_RESULTS)/3_3_place_gp.odb BEVP_CANON_OUT=$(BEVP_RESULTS)/3_3_place_gp.canon.odb \
		openroad -no_init -no_splash -exit flow/canon_db.tcl > $(BEVP_WORK)/canon_db.log 2>&1 \
		|| { tail -n 20 $(BEVP_WORK)/canon_db.log; exit 1; }; \
	tail -n 1 $(BEVP_WORK)/canon_db.log; \
	mv $(BEVP_RESULTS)/3_3_place_gp.canon.odb $(BEVP_RESULTS)/3_3_place_gp.odb && touch $(BEVP_CANON_STAMP); \
	fi

# Show the script failing when told to fill each table with 1,000 dummies only
canon-db-bad: place
	set -o pipefail; if BEVP_CANON_SCALE=0 BEVP_CANON_IN=$(BEVP_RESULTS)/3_3_place_gp.odb BEVP_CANON_OUT=$(BEVP_WORK)/canon-bad.odb \
		openroad -no_init -no_splash -exit flow/canon_db.tcl 2>&1 | tee $(BEVP_WORK)/canon-db-bad.log; then \
		echo "canon-db-bad: the script passed a table that it did not use up"; exit 1; \
	elif grep -q 'canon_db: the .* table was not used up' $(BEVP_WORK)/canon-db-bad.log; then \
		echo "canon-db-bad: failed as expected"; \
	else \
		echo "canon-db-bad: failed before the table check"; exit 1; \
	fi

place: floorplan
	$(call bevp_stale,$(BEVP_RESULTS)/3_3_place_gp.odb,flow/place_global.tcl flow/scan_stitch.tcl flow/canon_db.tcl)
	$(call bevp_stale,$(BEVP_RESULTS)/3_5_place_dp.odb,flow/place_repair.tcl)
	$(BEVP_ORFS) 3_3_place_gp
	$(bevp_canon)
	$(BEVP_ORFS) place

# Hold the placed block to its floorplan and scan targets
BEVP_CHECK = openroad -python -exit -no_splash scripts/check_floorplan.py \
	--floorplan-odb $(BEVP_RESULTS)/2_1_floorplan.odb --odb

check-floorplan: place
	$(BEVP_CHECK) $(BEVP_RESULTS)/3_place.odb --config flow/config.mk

# Show the check failing on a floorplan whose die is 2 um wider
bevp_check_bad = openroad -python -exit -no_splash scripts/move_outline.py $(BEVP_RESULTS)/2_1_floorplan.odb $(BEVP_WORK)/floorplan-moved.odb; \
	set -o pipefail; if openroad -python -exit -no_splash scripts/check_floorplan.py --floorplan-odb $(BEVP_WORK)/floorplan-moved.odb \
		--odb $(1) --config flow/config.mk | tee $(BEVP_WORK)/check-floorplan-bad.log; then \
		echo "check-floorplan-bad: the check passed a moved outline"; exit 1; \
	elif grep -q '^FAIL die outline' $(BEVP_WORK)/check-floorplan-bad.log; then \
		echo "check-floorplan-bad: failed as expected"; \
	else \
		echo "check-floorplan-bad: failed before the outline check"; exit 1; \
	fi

check-floorplan-bad: place
	$(call bevp_check_bad,$(BEVP_RESULTS)/3_place.odb)

early: place
	signoff run signoff/bevp.toml -j 8 --early $(BEVP_RESULTS)/3_place.odb --out build/signoff-early

# Run the flow through global placement only, with both checks on that database
ci-flow: floorplan
	$(call bevp_stale,$(BEVP_RESULTS)/3_3_place_gp.odb,flow/place_global.tcl flow/scan_stitch.tcl)
	$(BEVP_ORFS) 3_3_place_gp
	$(BEVP_CHECK) $(BEVP_RESULTS)/3_3_place_gp.odb --config flow/config.mk
	$(call bevp_check_bad,$(BEVP_RESULTS)/3_3_place_gp.odb)
	$(MAKE) --no-print-directory check-cells-bad
	signoff run signoff/bevp.toml -j 8 --early $(BEVP_RESULTS)/3_3_place_gp.odb --out build/signoff-early

# Run any other ORFS step in the project's build folder (cts, grt, route, finish)
orfs-%:
	$(BEVP_ORFS) $*

# Draw the layout for the run records (needs Xvfb: apt-get install xvfb)
# Arguments: database, picture, width in pixels, more settings
bevp_picture = BEVP_ROOT=$(BEVP_ROOT) BEVP_PICTURE_ODB=$(1) BEVP_PICTURE_PNG=$(BEVP_ROOT)/runs/$(2) \
	BEVP_PICTURE_PIXELS=$(3) $(4) xvfb-run -a openroad -exit -no_splash -threads 4 flow/save_picture.tcl

picture: place
	$(call bevp_picture,$(BEVP_RESULTS)/3_place.odb,placed.png,1000)
	$(call bevp_picture,$(BEVP_RESULTS)/3_place.odb,placed-small.png,480)

# Draw the routed layout and the global router's congestion
.PHONY: picture-routed picture-overview
picture-routed:
	$(call bevp_picture,$(BEVP_ECO)/6_final.odb,routed.png,1000)
	$(call bevp_picture,$(BEVP_ECO)/6_final.odb,routed-small.png,480)
	$(call bevp_picture,$(BEVP_RESULTS)/5_1_grt.odb,congestion.png,1000,BEVP_PICTURE_CONGESTION=1)
	$(MAKE) --no-print-directory picture-overview

# Draw the macros, cell density and pin sides of the final database for the README
picture-overview:
	TMPDIR=/tmp openroad -python -exit -no_splash -threads 4 flow/save_overview.py \
		$(BEVP_ECO)/6_final.odb $(BEVP_ROOT)/runs/overview-small.png

.PHONY: cts clock-report clock-report-bad

# Build the clock tree and repair timing after it
cts: place
	$(call bevp_stale,$(BEVP_RESULTS)/4_1_cts.odb,flow/cts_setup.tcl flow/cts_repair.tcl)
	$(BEVP_ORFS) cts

# Measure clock insertion, one openroad session a corner
BEVP_CLOCK_REPORT = BEVP_VARS=$(BEVP_WORK)/objects/asap7/bevp/base/vars.tcl \
	openroad -exit -no_splash -threads 1 scripts/clock_report.tcl

# Run both corners before failing, so that a miss at one shows the other
clock-report:
	$(BEVP_ORFS) vars > /dev/null
	status=0; \
	for corner in slow fast; do \
		BEVP_CLOCK_CORNER=$$corner BEVP_CLK_LIMIT=$(BEVP_CLK_LIMIT) BEVP_ACLK_LIMIT=$(BEVP_ACLK_LIMIT) \
			BEVP_CLOCK_ODB=$(BEVP_CLOCK_ODB) BEVP_CLOCK_SPEF=$(BEVP_CLOCK_SPEF) \
			$(BEVP_CLOCK_REPORT) || status=1; \
	done; \
	exit $$status

# Show the report failing on a clk limit of 100 ps
clock-report-bad:
	$(BEVP_ORFS) vars > /dev/null
	if BEVP_CLOCK_CORNER=fast BEVP_CLK_LIMIT=100 $(BEVP_CLOCK_REPORT); then \
		echo "clock-report-bad: the report passed a 100 ps limit"; exit 1; \
	else \
		echo "clock-report-bad: failed as expected"; \
	fi

# Measure the hand-off clock figures at SS, TT and FF on the final database
BEVP_HANDOFF_ODB ?= $(BEVP_ECO)/6_final.odb
BEVP_HANDOFF_SPEF ?= $(BEVP_ECO)/6_final.spef
BEVP_HANDOFF_CLOCKS = BEVP_CLOCK_ODB=$(BEVP_HANDOFF_ODB) BEVP_CLOCK_SPEF=$(BEVP_HANDOFF_SPEF) $(BEVP_CLOCK_REPORT)

.PHONY: clock-handoff clock-handoff-bad

clock-handoff:
	$(BEVP_ORFS) vars > /dev/null
	status=0; \
	for corner in slow typical fast; do \
		BEVP_CLOCK_CORNER=$$corner $(BEVP_HANDOFF_CLOCKS) || status=1; \
	done; \
	exit $$status

# Show the typical corner failing on a clk limit of 100 ps
clock-handoff-bad:
	$(BEVP_ORFS) vars > /dev/null
	set -o pipefail; if BEVP_CLOCK_CORNER=typical BEVP_CLK_LIMIT=100 $(BEVP_HANDOFF_CLOCKS) \
		| tee $(BEVP_WORK)/clock-handoff-bad.log; then \
		echo "clock-handoff-bad: the report passed a 100 ps limit"; exit 1; \
	elif grep -q '^clock_report: FAIL at the typical corner$$' $(BEVP_WORK)/clock-handoff-bad.log; then \
		echo "clock-handoff-bad: failed as expected"; \
	else \
		echo "clock-handoff-bad: failed before the limit check"; exit 1; \
	fi

# Scan shift and four-state reset simulations
BEVP_SCAN = $(BEVP_ROOT)/build/scan
BEVP_SCAN_ODB ?= $(BEVP_RESULTS)/3_place.odb

.PHONY: scan-shift scan-shift-bad reset-x reset-x-bad

scan-shift:
	$(BEVP_PYTHON) scripts/scan_shift.py --odb $(BEVP_SCAN_ODB) --build $(BEVP_SCAN)/shift

# Show the shift simulation failing on a netlist with one SI pin moved to scan_mode
scan-shift-bad:
	mkdir -p $(BEVP_SCAN)
	echo "read_db $(BEVP_SCAN_ODB); write_verilog $(BEVP_SCAN)/bevp_scan_bad.v" | openroad -no_splash -exit
	sed -i '0,/\.SI(/s/\.SI([^)]*)/.SI(scan_mode)/' $(BEVP_SCAN)/bevp_scan_bad.v
	set -o pipefail; if $(BEVP_PYTHON) scripts/scan_shift.py --netlist $(BEVP_SCAN)/bevp_scan_bad.v --build $(BEVP_SCAN)/shift-bad \
		| tee $(BEVP_SCAN)/shift-bad.log; then \
		echo "scan-shift-bad: a broken chain passed"; exit 1; \
	elif grep -q '^FAIL chain' $(BEVP_SCAN)/shift-bad.log; then \
		echo "scan-shift-bad: failed as expected"; \
	else \
		echo "scan-shift-bad: failed before the chain check"; exit 1; \
	fi

reset-x:
	$(BEVP_PYTHON) scripts/reset_x.py --build $(BEVP_SCAN)/reset-x

# Show the reset simulation failing on RTL whose result buffer count has no reset
reset-x-bad:
	rm -rf $(BEVP_SCAN)/reset-x-bad-rtl
	mkdir -p $(BEVP_SCAN)
	cp -r rtl $(BEVP_SCAN)/reset-x-bad-rtl
	sed -i "/^      count_q <= 2'd0;$$/d" $(BEVP_SCAN)/reset-x-bad-rtl/bevp_result.sv
	set -o pipefail; if $(BEVP_PYTHON) scripts/reset_x.py --rtl $(BEVP_SCAN)/reset-x-bad-rtl --build $(BEVP_SCAN)/reset-x-bad \
		| tee $(BEVP_SCAN)/reset-x-bad.log; then \
		echo "reset-x-bad: RTL without the count reset passed"; exit 1; \
	elif grep -q 'result_valid is x' $(BEVP_SCAN)/reset-x-bad.log; then \
		echo "reset-x-bad: failed as expected"; \
	else \
		echo "reset-x-bad: failed before the check"; exit 1; \
	fi

.PHONY: route finish

# Route and write the GDS
route: cts
	$(BEVP_ORFS) route

finish: route
	$(call bevp_stale,$(BEVP_WORK)/logs/asap7/bevp/base/6_report.log,flow/final_report.tcl)
	$(BEVP_ORFS) finish

# Run the electrical ECO on the routed block
# It takes the final database, its SPEF and SDC as the input of the flow
# variant eco, and writes that variant's 6_1_fill.odb, from which the final
# report and the GDS are made again. The sign-off reads the eco variant.
BEVP_ECO = $(BEVP_WORK)/results/asap7/bevp/eco
BEVP_ECO_INPUTS = $(BEVP_RESULTS)/6_final.odb $(BEVP_RESULTS)/6_final.sdc $(BEVP_RESULTS)/6_final.spef

.PHONY: eco
eco: finish
	$(call bevp_stale,$(BEVP_ECO)/6_final.gds,flow/eco.tcl flow/eco_extract.tcl flow/final_report.tcl $(BEVP_ECO_INPUTS))
	if [ ! -e $(BEVP_ECO)/6_final.gds ]; then \
		rm -rf $(BEVP_ECO) $(BEVP_WORK)/logs/asap7/bevp/eco $(BEVP_WORK)/reports/asap7/bevp/eco; \
		mkdir -p $(BEVP_ECO); \
		cp $(BEVP_RESULTS)/6_final.odb $(BEVP_ECO)/5_9_eco_in.odb; \
		cp $(BEVP_RESULTS)/6_final.sdc $(BEVP_ECO)/5_9_eco_in.sdc; \
		cp $(BEVP_RESULTS)/6_final.spef $(BEVP_ECO)/5_9_eco_in.spef; \
		set -o pipefail; \
		$(BEVP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(BEVP_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_9_eco && \
		cp $(BEVP_ECO)/5_9_eco_in.sdc $(BEVP_ECO)/6_1_fill.sdc && \
		$(BEVP_ORFS) FLOW_VARIANT=eco do-6_report do-gds; \
	fi

.PHONY: final-checks check-cells-bad

# Run the project's own checks on the final database
# Every check runs before the target fails, so one miss does not hide another.
BEVP_FINAL = $(BEVP_ECO)/6_final.odb

final-checks:
	status=0; \
	$(BEVP_CHECK) $(BEVP_FINAL) --config flow/config.mk || status=1; \
	$(MAKE) --no-print-directory clock-handoff || status=1; \
	$(MAKE) --no-print-directory scan-shift BEVP_SCAN_ODB=$(BEVP_FINAL) || status=1; \
	$(MAKE) --no-print-directory reset-x || status=1; \
	$(MAKE) --no-print-directory issue-latency || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	exit $$status

# Show the SLVT share check failing on a limit of 1%
check-cells-bad:
	set -o pipefail; if $(BEVP_CHECK) $(BEVP_RESULTS)/3_3_place_gp.odb --config flow/config.mk --slvt-limit 1 \
		| tee $(BEVP_WORK)/check-cells-bad.log; then \
		echo "check-cells-bad: the check passed a 1% SLVT limit"; exit 1; \
	elif grep -q '^FAIL SLVT share' $(BEVP_WORK)/check-cells-bad.log; then \
		echo "check-cells-bad: failed as expected"; \
	else \
		echo "check-cells-bad: failed before the SLVT check"; exit 1; \
	fi

.PHONY: issue-latency issue-latency-bad

# Measure the issue-to-accumulator latency on the RTL
issue-latency:
	$(BEVP_PYTHON) scripts/issue_latency.py --build $(BEVP_ROOT)/build/latency/run

# Show the latency check failing on RTL with five stages added before the accumulator
issue-latency-bad:
	mkdir -p $(BEVP_ROOT)/build/latency
	set -o pipefail; if $(BEVP_PYTHON) scripts/issue_latency.py --extra-stages 5 --build $(BEVP_ROOT)/build/latency/bad \
		| tee $(BEVP_ROOT)/build/latency/bad.log; then \
		echo "issue-latency-bad: RTL with five added stages passed"; exit 1; \
	elif grep -q '^issue_latency: 10 cycles .*limit 9: FAIL$$' $(BEVP_ROOT)/build/latency/bad.log; then \
		echo "issue-latency-bad: failed as expected"; \
	else \
		echo "issue-latency-bad: failed before the check"; exit 1; \
	fi
