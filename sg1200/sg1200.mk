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
