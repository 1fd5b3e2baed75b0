# Okra-BEVP release 1.3 hand-off views

# Final database and folders
# The views are written from the final database of the 1.3 ECO stage into
# build/r14/flow/views, and views/r14 holds the committed ones. Release 1.3.1
# uses the same rules with BEVP_R14_FINAL_DIR, BEVP_R14_VIEWS and
# BEVP_R14_VIEWS_COMMIT set to its own final database and folders.
BEVP_R14_FINAL_DIR ?= $(BEVP_R14_ECO)
BEVP_R14_VIEWS ?= $(BEVP_R14_WORK)/views
BEVP_R14_VIEWS_COMMIT ?= views/r14
BEVP_R14_VIEWS_VARS ?= $(BEVP_R14_VARS)
BEVP_R14_LIMITS ?= signoff/bevp_sg1200.limits.toml
BEVP_R14_GRADE = sg1200
BEVP_R14_CORNERS = ss tt ff

# Most that an output's setup or hold may read optimistic in the models, ps
BEVP_R14_OUTPUT_BAR = 2

# Driver on clk and load on the outputs at the top, as the limits give them
BEVP_R14_TOP = $(shell $(BEVP_PYTHON) -c 'import fnmatch, tomllib; \
	ports = [port for port in tomllib.load(open("$(BEVP_R14_LIMITS)", "rb"))["timing"]["port"] if "func" in port.get("modes", ["func"])]; \
	names = lambda port: port["name"] if isinstance(port["name"], list) else [port["name"]]; \
	clk = next(port for port in ports if any(fnmatch.fnmatchcase("clk", name) for name in names(port))); \
	loads = {port["load_ff"] for port in ports}; \
	print(clk["driver"], loads.pop() if len(loads) == 1 else "")' 2> /dev/null)

BEVP_R14_VIEWS_FILES = $(addprefix $(BEVP_R14_VIEWS)/,bevp.gds bevp.v bevp.lef \
	$(foreach corner,$(BEVP_R14_CORNERS),bevp_$(corner).spef bevp_$(corner).lib bevp_$(corner)_early.lib) \
	bevp_func.sdc bevp_shift.sdc)
BEVP_R14_VIEWS_COMMITTED = $(foreach corner,$(BEVP_R14_CORNERS),bevp_$(corner).lib bevp_$(corner)_early.lib) \
	bevp_func.sdc bevp_shift.sdc

# Run one openroad session with its log in the views folder
# Arguments: log name, script, more settings
bevp_r14_views_session = mkdir -p $(BEVP_R14_VIEWS)/logs; \
	env BEVP_ROOT=$(BEVP_ROOT) BEVP_SDC=$(BEVP_ROOT)/constraints/bevp.sdc BEVP_VARS=$(BEVP_R14_VIEWS_VARS) \
		BEVP_VIEWS_IN=$(BEVP_R14_FINAL_DIR) BEVP_VIEWS_OUT=$(BEVP_R14_VIEWS) BEVP_GRADE=$(BEVP_R14_GRADE) \
		BEVP_VIEWS_PERIOD=$(BEVP_SG_PERIOD) BEVP_VIEWS_BUDGETS="$(BEVP_SG_BUDGETS)" $(3) \
		openroad -exit -no_splash -threads 1 $(2) > $(BEVP_R14_VIEWS)/logs/$(1).log 2>&1; \
	status=$$?; \
	grep -h '^views:\|ERROR\|^Error' $(BEVP_R14_VIEWS)/logs/$(1).log; \
	exit $$status

.PHONY: r14-views r14-views-files r14-views-update r14-check-views r14-check-views-bad \
	r14-check-views-early-bad r14-check-views-clock-bad

# Write the views, one openroad session a file or corner
# Every session sources the flow settings after make has set its
# environment, so the views' own settings are deleted from them first.
r14-views: $(BEVP_R14_VIEWS_VARS)
	test -e $(BEVP_R14_FINAL_DIR)/6_final.odb || { echo "r14-views: no final database in $(BEVP_R14_FINAL_DIR)"; exit 1; }
	test "$(words $(BEVP_R14_TOP))" = 2 || { echo "r14-views: no single clk driver and output load in $(BEVP_R14_LIMITS)"; exit 1; }
	sed -i '/^set env(BEVP_VIEWS_/d' $(BEVP_R14_VIEWS_VARS)
	$(MAKE) --no-print-directory -j $(BEVP_VIEWS_JOBS) r14-views-files

r14-views-files: $(BEVP_R14_VIEWS_FILES)

# Build the ECO stage first when the views come from it
ifeq ($(BEVP_R14_FINAL_DIR),$(BEVP_R14_ECO))
r14-views: r14-eco
endif

# Copy the layout and the netlist
$(BEVP_R14_VIEWS)/bevp.gds: $(BEVP_R14_FINAL_DIR)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(BEVP_R14_VIEWS)/bevp.v: $(BEVP_R14_FINAL_DIR)/6_final.v
	mkdir -p $(@D)
	cp $< $@

# Extract the parasitics once for the three corners
$(addprefix $(BEVP_R14_VIEWS)/,$(foreach corner,$(BEVP_R14_CORNERS),bevp_$(corner).spef)) &: \
		$(BEVP_R14_FINAL_DIR)/6_final.odb flow/views_spef.tcl | $(BEVP_R14_VIEWS_VARS)
	$(call bevp_r14_views_session,spef,flow/views_spef.tcl)

# Write the abstract
$(BEVP_R14_VIEWS)/bevp.lef: $(BEVP_R14_FINAL_DIR)/6_final.odb flow/views_lef.tcl | $(BEVP_R14_VIEWS_VARS)
	$(call bevp_r14_views_session,lef,flow/views_lef.tcl)

# Write the timing model and the early model of one corner
# The first session writes the models of release 1.2 and, from them, models
# with the clk pin modelled into liberty_<corner>. The second times the
# outputs flat with the top's driver and load. The third, in OpenSTA, times
# the models in a wrapper as the top does and writes the views.
$(BEVP_R14_VIEWS)/bevp_%_early.lib $(BEVP_R14_VIEWS)/bevp_%.lib: $(BEVP_R14_VIEWS)/bevp_%.spef \
		r13/views_liberty.tcl r13/views_flat.tcl r13/views_calibrate.tcl r13/views_outputs.tcl \
		flow/views_liberty.tcl flow/views_load.tcl $(BEVP_R14_LIMITS)
	rm -rf $(BEVP_R14_VIEWS)/liberty_$*
	mkdir -p $(BEVP_R14_VIEWS)/liberty_$*
	ln -s ../bevp_$*.spef $(BEVP_R14_VIEWS)/liberty_$*/bevp_$*.spef
	$(call bevp_r14_views_session,liberty_$*,r13/views_liberty.tcl,BEVP_VIEWS_CORNER=$* BEVP_VIEWS_EARLY=1 \
		BEVP_VIEWS_OUT=$(BEVP_R14_VIEWS)/liberty_$*)
	$(call bevp_r14_views_session,flat_$*,r13/views_flat.tcl,BEVP_VIEWS_CORNER=$* \
		BEVP_VIEWS_OUT=$(BEVP_R14_VIEWS)/liberty_$* BEVP_VIEWS_DRIVER=$(word 1,$(BEVP_R14_TOP)) \
		BEVP_VIEWS_LOAD=$(word 2,$(BEVP_R14_TOP)))
	env BEVP_ROOT=$(BEVP_ROOT) BEVP_VARS=$(BEVP_R14_VIEWS_VARS) BEVP_VIEWS_CORNER=$* \
		BEVP_VIEWS_OUT=$(BEVP_R14_VIEWS)/liberty_$* BEVP_VIEWS_FINAL_OUT=$(BEVP_R14_VIEWS) \
		sta -no_splash -exit r13/views_calibrate.tcl > $(BEVP_R14_VIEWS)/logs/calibrate_$*.log 2>&1; \
	status=$$?; \
	grep -h '^views:\|ERROR\|^Error' $(BEVP_R14_VIEWS)/logs/calibrate_$*.log; \
	if [ $$status -ne 0 ] || grep -q '^Error\|ERROR' $(BEVP_R14_VIEWS)/logs/calibrate_$*.log; then \
		rm -f $(BEVP_R14_VIEWS)/bevp_$*.lib $(BEVP_R14_VIEWS)/bevp_$*_early.lib; exit 1; \
	fi

# Measure the clock arrival behind the budgets, one corner a session
$(BEVP_R14_VIEWS)/arrival_%.tcl: $(BEVP_R14_VIEWS)/bevp_%.spef flow/views_arrival.tcl flow/views_load.tcl \
		constraints/bevp.sdc
	$(call bevp_r14_views_session,arrival_$*,flow/views_arrival.tcl,BEVP_VIEWS_CORNER=$*)

# Write the hand-off constraints of both modes, scan_en held at the scan flops in shift
# A fix names the spare flops that it uses in BEVP_R14_USED_FLOPS.
BEVP_R14_USED_FLOPS ?=
BEVP_R14_SDC_SETTINGS = scan_en flops without unused spares, used spare flops $(or $(strip $(BEVP_R14_USED_FLOPS)),none), \
	period $(BEVP_SG_PERIOD), budgets $(BEVP_SG_BUDGETS)

$(BEVP_R14_VIEWS)/bevp_func.sdc $(BEVP_R14_VIEWS)/bevp_shift.sdc &: \
		$(foreach corner,$(BEVP_R14_CORNERS),$(BEVP_R14_VIEWS)/arrival_$(corner).tcl) flow/views_sdc.tcl \
		r13/views_spares.tcl $(BEVP_R14_VIEWS)/sdc-settings.txt
	BEVP_VIEWS_OUT=$(BEVP_R14_VIEWS) BEVP_VIEWS_SCAN_ENABLE=flops \
		BEVP_VIEWS_PERIOD=$(BEVP_SG_PERIOD) BEVP_VIEWS_BUDGETS="$(BEVP_SG_BUDGETS)" tclsh flow/views_sdc.tcl
	BEVP_VIEWS_OUT=$(BEVP_R14_VIEWS) BEVP_VIEWS_USED_FLOPS="$(BEVP_R14_USED_FLOPS)" tclsh r13/views_spares.tcl

# Record the settings of the constraints, touched only when they change
$(BEVP_R14_VIEWS)/sdc-settings.txt: FORCE
	mkdir -p $(@D)
	echo "$(BEVP_R14_SDC_SETTINGS)" | cmp -s - $@ || echo "$(BEVP_R14_SDC_SETTINGS)" > $@

# Copy the timing models, early models and hand-off constraints for commit
# The abstract stays views/bevp.lef, which the check compares.
r14-views-update: r14-views
	mkdir -p $(BEVP_R14_VIEWS_COMMIT)
	cp $(addprefix $(BEVP_R14_VIEWS)/,$(BEVP_R14_VIEWS_COMMITTED)) $(BEVP_R14_VIEWS_COMMIT)/

# Check the views against the limits, the AXI4-Lite input hold at FF and the output bar
BEVP_R14_CHECK_MODEL = $(BEVP_PYTHON) scripts/check_timing_model.py --odb $(BEVP_R14_FINAL_DIR)/6_final.odb \
	--vars $(BEVP_R14_VIEWS_VARS) --jobs $(BEVP_VIEWS_JOBS) --limits $(BEVP_R14_LIMITS) --grade $(BEVP_R14_GRADE) \
	--early --output-bar $(BEVP_R14_OUTPUT_BAR)

r14-check-views: r14-views
	status=0; \
	$(BEVP_CHECK_ABSTRACT) $(BEVP_R14_VIEWS)/bevp.lef || status=1; \
	cmp views/bevp.lef $(BEVP_R14_VIEWS)/bevp.lef && echo "r14-check-views: the abstract equals views/bevp.lef" || status=1; \
	$(BEVP_R14_CHECK_MODEL) --views $(BEVP_R14_VIEWS) --work $(BEVP_R14_VIEWS)/check --hold-floor FF:axi:10 || status=1; \
	exit $$status

# Move the clock-to-output tables of a model
# Arguments: model, moved model, ps to add
bevp_r14_move_tables = perl -pe 'BEGIN { $$move = $(3) } \
	$$type = $$1 if /^\s*timing_type : (\S+);$$/; \
	$$table = /^\s*cell_(rise|fall)\(/ ? 1 : (/^\s*\}$$/ ? 0 : $$table); \
	s/^(\s*(?:values\()?")([-0-9.,]+)("(?:, \\|\);))$$/$$1 . join(",", map { sprintf("%.5f", $$_ + $$move) } split(",", $$2)) . $$3/e \
		if $$table && $$type eq "rising_edge"' $(1) > $(2)

# Run the model check at SS alone on a folder of bad views
# Argument: folder
bevp_r14_check_bad = set -o pipefail; $(BEVP_R14_CHECK_MODEL) --views $(1) --work $(1)/check --corners SS --modes func \
	| tee $(1)/check.log

# Show the output bar failing on an SS timing model whose clock-to-output
# tables are 5 ps earlier: setup reads optimistic, within the tolerance of
# the interface comparison, while hold, from the early model, still passes.
BEVP_R14_VIEWS_BAD = $(BEVP_R14_VIEWS)/output-bad

r14-check-views-bad: r14-views
	rm -rf $(BEVP_R14_VIEWS_BAD)
	mkdir -p $(BEVP_R14_VIEWS_BAD)
	ln -s $(addprefix $(BEVP_R14_VIEWS)/,bevp.v bevp_ss.spef bevp_ss_early.lib bevp_func.sdc) $(BEVP_R14_VIEWS_BAD)/
	$(call bevp_r14_move_tables,$(BEVP_R14_VIEWS)/bevp_ss.lib,$(BEVP_R14_VIEWS_BAD)/bevp_ss.lib,-5)
	if $(call bevp_r14_check_bad,$(BEVP_R14_VIEWS_BAD)); then \
		echo "r14-check-views-bad: the check passed a timing model 5 ps early"; exit 1; \
	elif grep -q '^FAIL output bar SS setup ' $(BEVP_R14_VIEWS_BAD)/check.log \
		&& grep -q '^SS *hold .* PASS$$' $(BEVP_R14_VIEWS_BAD)/check.log; then \
		echo "r14-check-views-bad: failed as expected"; \
	else \
		echo "r14-check-views-bad: failed before the output bar"; exit 1; \
	fi

# Show it failing on an SS early model whose tables are 5 ps later, on hold alone
BEVP_R14_VIEWS_EARLY_BAD = $(BEVP_R14_VIEWS)/early-bad

r14-check-views-early-bad: r14-views
	rm -rf $(BEVP_R14_VIEWS_EARLY_BAD)
	mkdir -p $(BEVP_R14_VIEWS_EARLY_BAD)
	ln -s $(addprefix $(BEVP_R14_VIEWS)/,bevp.v bevp_ss.spef bevp_ss.lib bevp_func.sdc) $(BEVP_R14_VIEWS_EARLY_BAD)/
	$(call bevp_r14_move_tables,$(BEVP_R14_VIEWS)/bevp_ss_early.lib,$(BEVP_R14_VIEWS_EARLY_BAD)/bevp_ss_early.lib,5)
	if $(call bevp_r14_check_bad,$(BEVP_R14_VIEWS_EARLY_BAD)); then \
		echo "r14-check-views-early-bad: the check passed an early model 5 ps late"; exit 1; \
	elif grep -q '^FAIL output bar SS hold ' $(BEVP_R14_VIEWS_EARLY_BAD)/check.log \
		&& grep -q '^SS *setup .* PASS$$' $(BEVP_R14_VIEWS_EARLY_BAD)/check.log; then \
		echo "r14-check-views-early-bad: failed as expected"; \
	else \
		echo "r14-check-views-early-bad: failed before the output bar"; exit 1; \
	fi

# Show it failing on the SS models of release 1.2, which the first session
# writes into liberty_ss: their clk pin assumes an ideal edge.
BEVP_R14_VIEWS_CLOCK_BAD = $(BEVP_R14_VIEWS)/clock-bad

r14-check-views-clock-bad: r14-views
	rm -rf $(BEVP_R14_VIEWS_CLOCK_BAD)
	mkdir -p $(BEVP_R14_VIEWS_CLOCK_BAD)
	ln -s $(addprefix $(BEVP_R14_VIEWS)/,bevp.v bevp_ss.spef bevp_func.sdc liberty_ss/bevp_ss.lib liberty_ss/bevp_ss_early.lib) \
		$(BEVP_R14_VIEWS_CLOCK_BAD)/
	if $(call bevp_r14_check_bad,$(BEVP_R14_VIEWS_CLOCK_BAD)); then \
		echo "r14-check-views-clock-bad: the check passed the clk pin of release 1.2"; exit 1; \
	elif grep -q '^FAIL output bar SS setup ' $(BEVP_R14_VIEWS_CLOCK_BAD)/check.log; then \
		echo "r14-check-views-clock-bad: failed as expected"; \
	else \
		echo "r14-check-views-clock-bad: failed before the output bar"; exit 1; \
	fi
