# Okra-BEVP release 1.2 hand-off views

# The views are written from the final database of the 1.2 ECO stage. Set
# BEVP_SG_FINAL_DIR to write them from another copy.
BEVP_SG_FINAL_DIR ?= $(BEVP_SG_ECO)
BEVP_SG_VIEWS = $(BEVP_SG_WORK)/views
BEVP_SG_LIMITS = signoff/bevp_sg1200.limits.toml

# Clock and port budgets of the speed grade, ps
BEVP_SG_PERIOD = 833
BEVP_SG_BUDGETS = fill 373 list 333 result 417 axi 666

BEVP_SG_VIEWS_SET = BEVP_VIEWS_IN=$(BEVP_SG_FINAL_DIR) BEVP_VIEWS_OUT=$(BEVP_SG_VIEWS) BEVP_VIEWS_VARS=$(BEVP_SG_VARS) \
	BEVP_VIEWS_SCAN_ENABLE=flops BEVP_VIEWS_GRADE=sg1200 BEVP_VIEWS_PERIOD=$(BEVP_SG_PERIOD) \
	BEVP_VIEWS_BUDGETS="$(BEVP_SG_BUDGETS)" BEVP_VIEWS_EARLY=1

BEVP_SG_CHECK_MODEL = $(BEVP_PYTHON) scripts/check_timing_model.py --odb $(BEVP_SG_FINAL_DIR)/6_final.odb \
	--vars $(BEVP_SG_VARS) --jobs $(BEVP_VIEWS_JOBS) --limits $(BEVP_SG_LIMITS) --grade sg1200 --early

.PHONY: sg1200-views sg1200-views-update sg1200-check-views sg1200-check-views-bad sg1200-check-views-early-bad

# Write the views, with scan_en held at the scan flops in shift as in change 1.1,
# and an early timing model beside each timing model
# Every session sources the grade's flow settings after make has set its
# environment, so the views' own settings are deleted from them first.
sg1200-views: $(BEVP_SG_VARS)
	test -e $(BEVP_SG_FINAL_DIR)/6_final.odb || { echo "sg1200-views: no final database in $(BEVP_SG_FINAL_DIR)"; exit 1; }
	sed -i '/^set env(BEVP_VIEWS_/d' $(BEVP_SG_VARS)
	$(MAKE) --no-print-directory -j $(BEVP_VIEWS_JOBS) views-files $(BEVP_SG_VIEWS_SET)

# Build the ECO stage first when the views come from it
ifeq ($(BEVP_SG_FINAL_DIR),$(BEVP_SG_ECO))
sg1200-views: sg1200-eco
endif

# Copy the timing models and hand-off constraints into views/sg1200 for commit
# The abstract stays views/bevp.lef, which the check compares.
sg1200-views-update: sg1200-views
	mkdir -p views/sg1200
	cp $(addprefix $(BEVP_SG_VIEWS)/,$(filter-out bevp.lef,$(BEVP_VIEWS_COMMITTED)) $(BEVP_VIEWS_EARLY_LIBS)) views/sg1200/

# Check the views against the limits of 1.2, with the AXI4-Lite input hold held to 10 ps at FF
sg1200-check-views: sg1200-views
	status=0; \
	$(BEVP_CHECK_ABSTRACT) $(BEVP_SG_VIEWS)/bevp.lef || status=1; \
	cmp views/bevp.lef $(BEVP_SG_VIEWS)/bevp.lef && echo "sg1200-check-views: the abstract equals release 1.0's" || status=1; \
	$(BEVP_SG_CHECK_MODEL) --views $(BEVP_SG_VIEWS) --work $(BEVP_SG_VIEWS)/check --hold-floor FF:axi:10 || status=1; \
	exit $$status

# Show the check failing on a func SDC written with the generator's defaults,
# which are the 938 ps and the budgets of release 1.0
BEVP_SG_VIEWS_BAD = $(BEVP_SG_VIEWS)/period-bad

sg1200-check-views-bad: sg1200-views
	rm -rf $(BEVP_SG_VIEWS_BAD)
	mkdir -p $(BEVP_SG_VIEWS_BAD)
	cp $(addprefix $(BEVP_SG_VIEWS)/,$(foreach corner,$(BEVP_VIEWS_CORNERS),arrival_$(corner).tcl)) $(BEVP_SG_VIEWS_BAD)/
	env -u BEVP_VIEWS_PERIOD -u BEVP_VIEWS_BUDGETS BEVP_VIEWS_OUT=$(BEVP_SG_VIEWS_BAD) BEVP_VIEWS_SCAN_ENABLE=flops \
		tclsh flow/views_sdc.tcl
	ln -s $(addprefix $(BEVP_SG_VIEWS)/,bevp.v bevp_ss.spef bevp_ss.lib bevp_ss_early.lib) $(BEVP_SG_VIEWS_BAD)/
	set -o pipefail; if $(BEVP_SG_CHECK_MODEL) --views $(BEVP_SG_VIEWS_BAD) --work $(BEVP_SG_VIEWS_BAD)/check \
		--corners SS --modes func | tee $(BEVP_SG_VIEWS_BAD)/check.log; then \
		echo "sg1200-check-views-bad: the check passed a func SDC at 938 ps"; exit 1; \
	elif grep -q '^FAIL hand-off SDC func limits: clk period 938 ps, limits give 833 ps$$' $(BEVP_SG_VIEWS_BAD)/check.log \
		&& grep -q '^FAIL hand-off SDC func limits: fill in -max budget 420 ps, limits give 373 ps$$' $(BEVP_SG_VIEWS_BAD)/check.log; then \
		echo "sg1200-check-views-bad: failed as expected"; \
	else \
		echo "sg1200-check-views-bad: failed before the limits comparison"; exit 1; \
	fi

# Show the check failing on an SS early model whose result_* clock-to-output
# tables are 30 ps later than the written ones: the hold of the result
# outputs then reads 30 ps more slack in the Liberty than in flat timing,
# while their setup, from the late model, still agrees.
BEVP_SG_VIEWS_EARLY_BAD = $(BEVP_SG_VIEWS)/early-bad

sg1200-check-views-early-bad: sg1200-views
	rm -rf $(BEVP_SG_VIEWS_EARLY_BAD)
	mkdir -p $(BEVP_SG_VIEWS_EARLY_BAD)
	ln -s $(addprefix $(BEVP_SG_VIEWS)/,bevp.v bevp_ss.spef bevp_ss.lib bevp_func.sdc) $(BEVP_SG_VIEWS_EARLY_BAD)/
	perl -pe 'if (/pin\("result_/ .. /^    \}/) { s/^(\s*values\(")([-0-9.,]+)("\);)$$/$$1 . join(",", map { sprintf("%.5f", $$_ + 30) } split(",", $$2)) . $$3/e if $$table; $$table = /^\s*cell_(rise|fall)\(/ ? 1 : (/^\s*(rise|fall)_transition\(/ ? 0 : $$table) }' \
		$(BEVP_SG_VIEWS)/bevp_ss_early.lib > $(BEVP_SG_VIEWS_EARLY_BAD)/bevp_ss_early.lib
	set -o pipefail; if $(BEVP_SG_CHECK_MODEL) --views $(BEVP_SG_VIEWS_EARLY_BAD) --work $(BEVP_SG_VIEWS_EARLY_BAD)/check \
		--corners SS --modes func | tee $(BEVP_SG_VIEWS_EARLY_BAD)/check.log; then \
		echo "sg1200-check-views-early-bad: the check passed an early model 30 ps late"; exit 1; \
	elif grep -q '^SS *result out *hold .*FAIL$$' $(BEVP_SG_VIEWS_EARLY_BAD)/check.log \
		&& grep -q '^SS *result out *setup .*PASS' $(BEVP_SG_VIEWS_EARLY_BAD)/check.log; then \
		echo "sg1200-check-views-early-bad: failed as expected"; \
	else \
		echo "sg1200-check-views-early-bad: failed before the early model comparison"; exit 1; \
	fi

