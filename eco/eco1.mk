# Okra-BEVP change 1.1 targets

# The patched copy of the sources, its synthesis and layout
BEVP_ECO1_COPY = build/eco1/src
BEVP_ECO1_DESIGN = build/eco1/design.json
BEVP_ECO1 = $(BEVP_WORK)/results/asap7/bevp/eco1
BEVP_ECO1_PATCH = eco/bevp-1.1.patch
BEVP_ECO1_RTL = $(addprefix $(BEVP_ROOT)/$(BEVP_ECO1_COPY)/,$(shell $(BEVP_PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
BEVP_ECO1_SOURCES = $(sort $(wildcard rtl/*.sv model/*.py tests/bench/*.sv tests/models/*.sv) design.json \
	$(shell find tests/cases -type f | sort))
BEVP_ECO1_INPUTS = $(sort $(wildcard eco/*.patch eco/*.tcl eco/*.py eco/*.txt eco/*.mk))
bevp_eco1_dates = $(BEVP_PYTHON) scripts/keep_dates.py $(BEVP_WORK)/input-dates-eco1.json $(BEVP_ECO1_INPUTS) $(BEVP_ECO1_SOURCES)

# The cell added at the AXI4-Lite inputs for hold
BEVP_ECO1_DELAY_CELL = HB1xp67_ASAP7_75t_R

LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
BEVP_ECO1_LEFS = $(addprefix $(LEF_DIR)/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef)

.PHONY: eco1-copy eco1-synth eco1-patch eco1 eco1-function eco1-views eco1-views-update eco1-check-views \
	eco1-final-checks eco1-signoff eco1-clock-handoff eco1-test-model eco1-check-views-bad eco1-frozen-update \
	eco1-check-views-shift-bad

# Apply the patch to a copy of the released sources
eco1-copy: $(BEVP_ECO1_DESIGN)

$(BEVP_ECO1_DESIGN): $(BEVP_ECO1_PATCH) $(BEVP_ECO1_SOURCES) eco/eco1_design.py
	rm -rf $(BEVP_ECO1_COPY)
	mkdir -p $(BEVP_ECO1_COPY)
	cp -r rtl model tests design.json $(BEVP_ECO1_COPY)/
	patch -d $(BEVP_ECO1_COPY) -p1 --no-backup-if-mismatch --forward < $(BEVP_ECO1_PATCH)
	$(BEVP_PYTHON) eco/eco1_design.py $(BEVP_ECO1_COPY)/design.json $@ $(BEVP_ECO1_COPY)

# Synthesize the patched RTL with the released settings
eco1-synth: eco1-copy
	$(bevp_eco1_dates)
	$(BEVP_ORFS) FLOW_VARIANT=eco1 BEVP_RTL="$(BEVP_ECO1_RTL)" synth

# Describe the changed cones
eco1-patch: eco1-synth
	$(MAKE) --no-print-directory $(BEVP_ECO1)/eco1_patch.txt

$(BEVP_ECO1)/eco1_patch.txt: $(BEVP_ECO1)/1_2_yosys.v $(BEVP_RESULTS)/1_2_yosys.v eco/cones.py eco/eco1_registers.txt
	$(BEVP_PYTHON) eco/cones.py --old $(BEVP_RESULTS)/1_2_yosys.v --new $(BEVP_ECO1)/1_2_yosys.v \
		--registers eco/eco1_registers.txt --lef $(BEVP_ECO1_LEFS) --out $@

# Run the change as an ECO on the released final database
# The functional stage copies the cones in and routes them, then the
# released electrical ECO repairs on extracted wires in rounds, and the final
# report and the GDS follow.
BEVP_ECO1_STAGE_INPUTS = $(BEVP_ECO)/6_final.odb $(BEVP_ECO)/6_1_fill.sdc $(BEVP_ECO)/6_final.spef \
	$(BEVP_ECO1)/eco1_patch.txt eco/eco1_patch.tcl flow/eco.tcl flow/eco_extract.tcl flow/final_report.tcl

eco1: eco eco1-patch
	$(call bevp_stale,$(BEVP_ECO1)/6_final.gds,$(BEVP_ECO1_STAGE_INPUTS))
	if [ ! -e $(BEVP_ECO1)/6_final.gds ]; then \
		rm -f $(BEVP_ECO1)/5_* $(BEVP_ECO1)/6_*; \
		rm -rf $(BEVP_WORK)/logs/asap7/bevp/eco1/5_* $(BEVP_WORK)/logs/asap7/bevp/eco1/6_*; \
		cp $(BEVP_ECO)/6_final.odb $(BEVP_ECO1)/5_8_eco1_in.odb; \
		cp $(BEVP_ECO)/6_1_fill.sdc $(BEVP_ECO1)/5_8_eco1_in.sdc; \
		cp $(BEVP_ECO)/6_final.spef $(BEVP_ECO1)/5_8_eco1_in.spef; \
		set -o pipefail; \
		$(BEVP_ORFS) FLOW_VARIANT=eco1 run RUN_SCRIPT=$(BEVP_ROOT)/eco/eco1_patch.tcl RUN_LOG_NAME_STEM=5_8_eco1 \
			BEVP_ECO_PATCH=$(BEVP_ECO1)/eco1_patch.txt BEVP_ECO_DELAY_CELL=$(BEVP_ECO1_DELAY_CELL) && \
		cp $(BEVP_ECO1)/5_8_eco1_in.sdc $(BEVP_ECO1)/5_9_eco_in.sdc && \
		$(BEVP_ORFS) FLOW_VARIANT=eco1 run RUN_SCRIPT=$(BEVP_ROOT)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_8_extract \
			BEVP_EXTRACT_ODB=$(BEVP_ECO1)/5_9_eco_in.odb BEVP_EXTRACT_SPEF=$(BEVP_ECO1)/5_9_eco_in.spef && \
		$(BEVP_ORFS) FLOW_VARIANT=eco1 run RUN_SCRIPT=$(BEVP_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_9_eco && \
		cp $(BEVP_ECO1)/5_9_eco_in.sdc $(BEVP_ECO1)/6_1_fill.sdc && \
		$(BEVP_ORFS) FLOW_VARIANT=eco1 do-6_report do-gds; \
	fi

# Write the ECO's hand-off views
BEVP_ECO1_VIEWS = $(BEVP_WORK)/views-eco1
BEVP_ECO1_VIEWS_SET = BEVP_VIEWS_IN=$(BEVP_ECO1) BEVP_VIEWS_OUT=$(BEVP_ECO1_VIEWS) BEVP_VIEWS_SCAN_ENABLE=flops

eco1-views: eco1
	$(MAKE) --no-print-directory -j $(BEVP_VIEWS_JOBS) views-files $(BEVP_ECO1_VIEWS_SET)

# Copy the ECO's timing models and hand-off constraints into views/eco1 for commit
eco1-views-update: eco1-views
	mkdir -p views/eco1
	cp $(addprefix $(BEVP_ECO1_VIEWS)/,$(filter-out bevp.lef,$(BEVP_VIEWS_COMMITTED))) views/eco1/

# Check the ECO's views, with the AXI4-Lite input hold held to 10 ps at FF
eco1-check-views: eco1-views
	status=0; \
	$(BEVP_CHECK_ABSTRACT) $(BEVP_ECO1_VIEWS)/bevp.lef || status=1; \
	cmp views/bevp.lef $(BEVP_ECO1_VIEWS)/bevp.lef && echo "eco1-check-views: the abstract equals release 1.0's" || status=1; \
	$(BEVP_PYTHON) scripts/check_timing_model.py --odb $(BEVP_ECO1)/6_final.odb --vars $(BEVP_VIEWS_VARS) \
		--jobs $(BEVP_VIEWS_JOBS) --views $(BEVP_ECO1_VIEWS) --work $(BEVP_ECO1_VIEWS)/check --hold-floor FF:axi:10 || status=1; \
	exit $$status

# Show the hold floor failing where it is set above what the ECO reaches
eco1-check-views-bad: eco1-views
	set -o pipefail; if $(BEVP_PYTHON) scripts/check_timing_model.py --odb $(BEVP_ECO1)/6_final.odb --vars $(BEVP_VIEWS_VARS) \
		--jobs $(BEVP_VIEWS_JOBS) --views $(BEVP_ECO1_VIEWS) --work $(BEVP_ECO1_VIEWS)/check-bad --corners FF \
		--hold-floor FF:axi:100 | tee $(BEVP_ECO1_VIEWS)/check-bad.log; then \
		echo "eco1-check-views-bad: a 100 ps hold floor passed"; exit 1; \
	elif grep -q '^FAIL hold floor FF axi in' $(BEVP_ECO1_VIEWS)/check-bad.log; then \
		echo "eco1-check-views-bad: failed as expected"; \
	else \
		echo "eco1-check-views-bad: failed before the hold floor"; exit 1; \
	fi

# Show the port check failing on the shift constraints of release 1.1,
# which hold scan_en at the port, so that OpenSTA passes no clock through the
# open gates
BEVP_ECO1_RELEASED = 6d8c16c
BEVP_ECO1_SHIFT_BAD = $(BEVP_ECO1_VIEWS)/shift-bad

eco1-check-views-shift-bad: eco1-views
	rm -rf $(BEVP_ECO1_SHIFT_BAD)
	mkdir -p $(BEVP_ECO1_SHIFT_BAD)
	git show $(BEVP_ECO1_RELEASED):views/eco1/bevp_shift.sdc > $(BEVP_ECO1_SHIFT_BAD)/bevp_shift.sdc
	ln -s $(addprefix $(BEVP_ECO1_VIEWS)/,bevp.v bevp_ss.spef bevp_ss.lib) $(BEVP_ECO1_SHIFT_BAD)/
	set -o pipefail; if $(BEVP_PYTHON) scripts/check_timing_model.py --odb $(BEVP_ECO1)/6_final.odb --vars $(BEVP_VIEWS_VARS) \
		--jobs $(BEVP_VIEWS_JOBS) --views $(BEVP_ECO1_SHIFT_BAD) --work $(BEVP_ECO1_SHIFT_BAD)/check --corners SS --modes shift \
		| tee $(BEVP_ECO1_SHIFT_BAD)/check.log; then \
		echo "eco1-check-views-shift-bad: the port check passed the released shift constraints"; exit 1; \
	elif grep -q '^FAIL hand-off SDC shift SS port scan_out\[5\] hold: -[0-9.]* ps$$' $(BEVP_ECO1_SHIFT_BAD)/check.log \
		&& grep -q '^FAIL hand-off SDC shift SS port scan_out\[0\] hold: no path' $(BEVP_ECO1_SHIFT_BAD)/check.log; then \
		echo "eco1-check-views-shift-bad: failed as expected"; \
	else \
		echo "eco1-check-views-shift-bad: failed before the port comparison"; exit 1; \
	fi

# Measure the hand-off clock figures of the ECO at SS, TT and FF
eco1-clock-handoff:
	$(MAKE) --no-print-directory clock-handoff BEVP_HANDOFF_ODB=$(BEVP_ECO1)/6_final.odb BEVP_HANDOFF_SPEF=$(BEVP_ECO1)/6_final.spef

# Run the project's own checks on the ECO's final database and the patched RTL
eco1-final-checks: eco1-copy
	status=0; \
	$(BEVP_CHECK) $(BEVP_ECO1)/6_final.odb --config flow/config.mk || status=1; \
	$(MAKE) --no-print-directory eco1-clock-handoff || status=1; \
	$(BEVP_PYTHON) scripts/scan_shift.py --odb $(BEVP_ECO1)/6_final.odb --build $(BEVP_ROOT)/build/scan-eco1/shift || status=1; \
	$(BEVP_PYTHON) scripts/reset_x.py --rtl $(BEVP_ECO1_COPY)/rtl --build $(BEVP_ROOT)/build/scan-eco1/reset-x || status=1; \
	$(BEVP_PYTHON) scripts/issue_latency.py --rtl $(BEVP_ECO1_COPY)/rtl --build $(BEVP_ROOT)/build/latency/eco1 || status=1; \
	$(MAKE) --no-print-directory eco1-check-views || status=1; \
	exit $$status

# Run the sign-off function checks on the patched copy
eco1-function: eco1-copy
	signoff run signoff/bevp_eco1.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff-eco1-function

# Build change 1.1 to GDS and the views, sign it off and run the own checks
eco1-signoff: eco1-views
	status=0; \
	signoff run signoff/bevp_eco1.toml -j $(SIGNOFF_CORES) --record || status=1; \
	$(MAKE) --no-print-directory eco1-final-checks || status=1; \
	exit $$status

# Test the patched reference model
eco1-test-model: eco1-copy
	cd $(BEVP_ECO1_COPY) && $(BEVP_PYTHON) -m pytest -q -p no:cacheprovider tests/model

# Write the frozen check's exceptions from the ECO stage's lists
eco1-frozen-update:
	$(BEVP_PYTHON) eco/eco1_frozen.py --removed $(BEVP_ECO1)/eco1_removed.txt --sinks $(BEVP_ECO1)/eco1_sinks.txt \
		--out signoff/bevp_eco1.frozen.toml

# Draw the ECO's final layout with its added cells highlighted, for the run records
# (needs Xvfb: apt-get install xvfb)
.PHONY: eco1-picture
eco1-picture:
	openroad -python -exit -no_splash eco/eco1_new_cells.py $(BEVP_ECO)/6_final.odb $(BEVP_ECO1)/6_final.odb \
		$(BEVP_ECO1)/eco1_added.txt
	BEVP_ROOT=$(BEVP_ROOT) BEVP_PICTURE_ODB=$(BEVP_ECO1)/6_final.odb BEVP_PICTURE_PNG=$(BEVP_ROOT)/runs/eco1-routed.png \
		BEVP_PICTURE_PIXELS=1000 BEVP_PICTURE_HIGHLIGHT=$(BEVP_ECO1)/eco1_added.txt \
		xvfb-run -a openroad -exit -no_splash -threads 4 eco/eco1_picture.tcl

# Copy the ECO's change log, the lines that its two stages print, into the run records
.PHONY: eco1-change-log
eco1-change-log:
	set -o pipefail; { \
		echo "# Change 1.1 ECO change log, written by make eco1-change-log from the logs of the functional stage (5_8_eco1) and the electrical ECO (5_9_eco)"; \
		grep -h '^eco1: ' $(BEVP_WORK)/logs/asap7/bevp/eco1/5_8_eco1.log; \
		grep -h '^eco: ' $(BEVP_WORK)/logs/asap7/bevp/eco1/5_9_eco.log; \
	} > runs/eco1-changes.txt
	test $$(grep -c '^eco1: [0-9]* cells added, [0-9]* removed, ' runs/eco1-changes.txt) = 1
	test $$(grep -c '^eco: round .* extracted' runs/eco1-changes.txt) -ge 1
