# Okra-BEVP release 1.3.1 targets

# The copy of the sources with both patches applied, clk at 833 ps
BEVP_ECO2_COPY = build/eco2/src
BEVP_ECO2_DESIGN = build/eco2/design.json
BEVP_ECO2_PATCH = eco/bevp-1.3.1.patch
BEVP_ECO2_PATCHES = eco/bevp-1.1.patch $(BEVP_ECO2_PATCH)
BEVP_ECO2_SOURCES = $(sort $(wildcard rtl/*.sv model/*.py tests/bench/*.sv tests/models/*.sv) design.json \
	$(shell find tests/cases -type f | sort))

.PHONY: eco2-copy eco2-function eco2-ci-function eco2-test-model eco2-patch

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
