# Okra-BEVP hand-off views

# The views are written from the final database of the ECO stage. Set
# BEVP_VIEWS_IN and BEVP_VIEWS_OUT to write them from another copy.
BEVP_VIEWS_IN ?= $(BEVP_ECO)
BEVP_VIEWS_OUT ?= $(BEVP_WORK)/views

# Run three sessions at a time, one thread each
BEVP_VIEWS_JOBS ?= 3

# Speed grade
# Left empty, the scripts take release 1.0's grade, its 938 ps and budgets.
# The budgets are a Tcl dict of fill, list, result and axi in ps.
BEVP_VIEWS_GRADE ?=
BEVP_VIEWS_PERIOD ?=
BEVP_VIEWS_BUDGETS ?=

BEVP_VIEWS_FLOW_VARS = $(BEVP_WORK)/objects/asap7/bevp/base/vars.tcl
BEVP_VIEWS_VARS = $(BEVP_VIEWS_FLOW_VARS)
BEVP_VIEWS_CORNERS = ss tt ff
BEVP_VIEWS_FILES = $(addprefix $(BEVP_VIEWS_OUT)/,bevp.gds bevp.v bevp.lef \
	$(foreach corner,$(BEVP_VIEWS_CORNERS),bevp_$(corner).spef bevp_$(corner).lib) \
	bevp_func.sdc bevp_shift.sdc)

# The committed views, which every sign-off run rebuilds and compares
BEVP_VIEWS_COMMITTED = bevp.lef $(foreach corner,$(BEVP_VIEWS_CORNERS),bevp_$(corner).lib) \
	bevp_func.sdc bevp_shift.sdc

# Early timing models
# Set BEVP_VIEWS_EARLY=1 to write an early model bevp_<corner>_early.lib
# beside each timing model, for the top's early (hold) analysis. Release 1.0
# and change 1.1 have none.
BEVP_VIEWS_EARLY ?=
BEVP_VIEWS_EARLY_LIBS = $(foreach corner,$(BEVP_VIEWS_CORNERS),bevp_$(corner)_early.lib)
ifeq ($(BEVP_VIEWS_EARLY),1)
BEVP_VIEWS_FILES += $(addprefix $(BEVP_VIEWS_OUT)/,$(BEVP_VIEWS_EARLY_LIBS))
endif

# Run one openroad session with its log in the views folder
# Arguments: log name, script, more settings
bevp_views_session = mkdir -p $(BEVP_VIEWS_OUT)/logs; \
	env BEVP_ROOT=$(BEVP_ROOT) BEVP_SDC=$(BEVP_ROOT)/constraints/bevp.sdc BEVP_VARS=$(BEVP_VIEWS_VARS) \
		BEVP_VIEWS_IN=$(BEVP_VIEWS_IN) BEVP_VIEWS_OUT=$(BEVP_VIEWS_OUT) BEVP_GRADE=$(BEVP_VIEWS_GRADE) \
		BEVP_VIEWS_PERIOD=$(BEVP_VIEWS_PERIOD) BEVP_VIEWS_BUDGETS="$(BEVP_VIEWS_BUDGETS)" $(3) \
		openroad -exit -no_splash -threads 1 $(2) > $(BEVP_VIEWS_OUT)/logs/$(1).log 2>&1; \
	status=$$?; \
	grep -h '^views:\|ERROR\|^Error' $(BEVP_VIEWS_OUT)/logs/$(1).log; \
	exit $$status

.PHONY: views views-files views-update check-views check-views-bad

views:
	$(MAKE) --no-print-directory -j $(BEVP_VIEWS_JOBS) views-files

views-files: $(BEVP_VIEWS_FILES)

# Build the ECO stage first when the views come from it
ifeq ($(BEVP_VIEWS_IN),$(BEVP_ECO))
views: eco
endif

# The sign-off run compares the committed views with these
signoff: views

# Write the flow settings of release 1.0 without the views' own settings
# ORFS writes every exported variable into vars.tcl, and each session sources
# it after make has set its environment. Written under eco1-views, it would
# send every later session to the ECO's database and views folder. Settings
# given in BEVP_VIEWS_VARS are another flow's and are not written here.
$(BEVP_VIEWS_FLOW_VARS): flow/config.mk
	$(BEVP_ORFS) vars > /dev/null
	sed -i '/^set env(BEVP_VIEWS_/d' $@

# Copy the layout and the netlist
$(BEVP_VIEWS_OUT)/bevp.gds: $(BEVP_VIEWS_IN)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(BEVP_VIEWS_OUT)/bevp.v: $(BEVP_VIEWS_IN)/6_final.v
	mkdir -p $(@D)
	cp $< $@

# Extract the parasitics once for the three corners
$(addprefix $(BEVP_VIEWS_OUT)/,$(foreach corner,$(BEVP_VIEWS_CORNERS),bevp_$(corner).spef)) &: \
		$(BEVP_VIEWS_IN)/6_final.odb flow/views_spef.tcl | $(BEVP_VIEWS_VARS)
	$(call bevp_views_session,spef,flow/views_spef.tcl)

# Write the abstract
$(BEVP_VIEWS_OUT)/bevp.lef: $(BEVP_VIEWS_IN)/6_final.odb flow/views_lef.tcl | $(BEVP_VIEWS_VARS)
	$(call bevp_views_session,lef,flow/views_lef.tcl)

# Write a timing model, one corner a session
# With BEVP_VIEWS_EARLY=1 the same session writes the early model.
ifeq ($(BEVP_VIEWS_EARLY),1)
$(BEVP_VIEWS_OUT)/bevp_%_early.lib $(BEVP_VIEWS_OUT)/bevp_%.lib: $(BEVP_VIEWS_OUT)/bevp_%.spef \
		flow/views_liberty.tcl flow/views_load.tcl
	$(call bevp_views_session,liberty_$*,flow/views_liberty.tcl,BEVP_VIEWS_CORNER=$* BEVP_VIEWS_EARLY=1)
else
$(BEVP_VIEWS_OUT)/bevp_%.lib: $(BEVP_VIEWS_OUT)/bevp_%.spef flow/views_liberty.tcl flow/views_load.tcl
	$(call bevp_views_session,liberty_$*,flow/views_liberty.tcl,BEVP_VIEWS_CORNER=$*)
endif

# Measure the clock arrival behind the budgets, one corner a session
$(BEVP_VIEWS_OUT)/arrival_%.tcl: $(BEVP_VIEWS_OUT)/bevp_%.spef flow/views_arrival.tcl flow/views_load.tcl \
		constraints/bevp.sdc
	$(call bevp_views_session,arrival_$*,flow/views_arrival.tcl,BEVP_VIEWS_CORNER=$*)

# Write the hand-off constraints of both modes
# Shift mode holds scan_en at the port in the 1.0 views. Set
# BEVP_VIEWS_SCAN_ENABLE=flops to hold it at the scan flops' SE pins.
BEVP_VIEWS_SCAN_ENABLE ?= port
BEVP_VIEWS_SDC_SETTINGS = scan_en $(BEVP_VIEWS_SCAN_ENABLE), period $(or $(BEVP_VIEWS_PERIOD),default), budgets $(or $(BEVP_VIEWS_BUDGETS),default)

$(BEVP_VIEWS_OUT)/bevp_func.sdc $(BEVP_VIEWS_OUT)/bevp_shift.sdc &: \
		$(foreach corner,$(BEVP_VIEWS_CORNERS),$(BEVP_VIEWS_OUT)/arrival_$(corner).tcl) flow/views_sdc.tcl \
		$(BEVP_VIEWS_OUT)/sdc-settings.txt
	BEVP_VIEWS_OUT=$(BEVP_VIEWS_OUT) BEVP_VIEWS_SCAN_ENABLE=$(BEVP_VIEWS_SCAN_ENABLE) \
		BEVP_VIEWS_PERIOD=$(BEVP_VIEWS_PERIOD) BEVP_VIEWS_BUDGETS="$(BEVP_VIEWS_BUDGETS)" tclsh flow/views_sdc.tcl

# Record the settings of the constraints, touched only when they change
$(BEVP_VIEWS_OUT)/sdc-settings.txt: FORCE
	mkdir -p $(@D)
	echo "$(BEVP_VIEWS_SDC_SETTINGS)" | cmp -s - $@ || echo "$(BEVP_VIEWS_SDC_SETTINGS)" > $@

.PHONY: FORCE
FORCE:

# Copy the built views into views/ for commit
views-update: views
	cp $(addprefix $(BEVP_VIEWS_OUT)/,$(BEVP_VIEWS_COMMITTED)) views/

# Own checks on the views
BEVP_CHECK_ABSTRACT = $(BEVP_PYTHON) scripts/check_abstract.py
BEVP_CHECK_MODEL = $(BEVP_PYTHON) scripts/check_timing_model.py --odb $(BEVP_VIEWS_IN)/6_final.odb \
	--vars $(BEVP_VIEWS_VARS) --jobs $(BEVP_VIEWS_JOBS)

# Run both checks before failing, so that a miss in one shows the other
# The shift constraints of the 1.0 views hold scan_en at the port, so that
# OpenSTA alone leaves the registers behind the clock gates untimed. They are
# frozen with release 1.0, and only func mode is compared port by port here.
check-views: views
	status=0; \
	$(BEVP_CHECK_ABSTRACT) $(BEVP_VIEWS_OUT)/bevp.lef || status=1; \
	echo "check-views: shift constraints of release 1.0 not compared port by port, because they hold scan_en at the port"; \
	$(BEVP_CHECK_MODEL) --views $(BEVP_VIEWS_OUT) --work $(BEVP_VIEWS_OUT)/check --modes func || status=1; \
	exit $$status

# Show the abstract check failing on a LEF with fill_valid moved to the east
# edge, and the model check failing on an SS Liberty whose result_ready arcs
# are 30 ps later and a hand-off SDC whose fill budget is 400 ps
BEVP_VIEWS_BAD = $(BEVP_VIEWS_OUT)/bad

check-views-bad: views
	rm -rf $(BEVP_VIEWS_BAD)
	mkdir -p $(BEVP_VIEWS_BAD)
	sed '/^  PIN fill_valid$$/,/^  END fill_valid$$/s/RECT  0 \([0-9.]*\) 0.192 \([0-9.]*\) ;/RECT  215.916 \1 216.108 \2 ;/' \
		$(BEVP_VIEWS_OUT)/bevp.lef > $(BEVP_VIEWS_BAD)/bevp.lef
	set -o pipefail; if $(BEVP_CHECK_ABSTRACT) $(BEVP_VIEWS_BAD)/bevp.lef | tee $(BEVP_VIEWS_BAD)/abstract.log; then \
		echo "check-views-bad: the abstract check passed a pin on the wrong side"; exit 1; \
	elif grep -q '^FAIL pin fill_valid: .*not on the west edge' $(BEVP_VIEWS_BAD)/abstract.log; then \
		echo "check-views-bad: the abstract check failed as expected"; \
	else \
		echo "check-views-bad: the abstract check failed before the pin check"; exit 1; \
	fi
	ln -s $(addprefix $(BEVP_VIEWS_OUT)/,bevp_ss.spef bevp.v bevp_shift.sdc) $(BEVP_VIEWS_BAD)/
	perl -pe 'if (/pin\("result_ready"\)/ .. /^    \}/) { s/values\("(-?[0-9.]+)"\)/sprintf("values(\"%.5f\")", $$1 + 30)/e }' \
		$(BEVP_VIEWS_OUT)/bevp_ss.lib > $(BEVP_VIEWS_BAD)/bevp_ss.lib
	sed 's/-max \[expr {420 + $$clk_late}\]/-max [expr {400 + $$clk_late}]/' \
		$(BEVP_VIEWS_OUT)/bevp_func.sdc > $(BEVP_VIEWS_BAD)/bevp_func.sdc
	set -o pipefail; if $(BEVP_CHECK_MODEL) --views $(BEVP_VIEWS_BAD) --work $(BEVP_VIEWS_BAD)/check --corners SS \
		| tee $(BEVP_VIEWS_BAD)/model.log; then \
		echo "check-views-bad: the model check passed a shifted arc and a changed budget"; exit 1; \
	elif grep -q '^SS *result in *setup .*FAIL$$' $(BEVP_VIEWS_BAD)/model.log \
		&& grep -q '^FAIL hand-off SDC SS fill in setup' $(BEVP_VIEWS_BAD)/model.log; then \
		echo "check-views-bad: the model check failed as expected"; \
	else \
		echo "check-views-bad: the model check failed before its comparison"; exit 1; \
	fi
