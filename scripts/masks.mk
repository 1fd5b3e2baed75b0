# Mask comparison targets

BEVP_MASKS = $(CURDIR)/build/masks
BEVP_MASKS_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
BEVP_COMPARE_MASKS = $(BEVP_MASKS_PYTHON) scripts/compare_masks.py

.PHONY: compare-masks compare-masks-bad masks-test masks-files

# Compare two GDS files, with BEVP_MASKS_EXPECT as the masks that must hold
compare-masks:
	@if [ -z "$(BEVP_MASKS_A)" ] || [ -z "$(BEVP_MASKS_B)" ]; then \
		echo "FAIL compare-masks needs BEVP_MASKS_A=... and BEVP_MASKS_B=..."; exit 1; \
	fi
	mkdir -p $(BEVP_MASKS)
	set -o pipefail; $(BEVP_COMPARE_MASKS) $(BEVP_MASKS_A) $(BEVP_MASKS_B) \
		$(if $(BEVP_MASKS_EXPECT),--expect-unchanged "$(BEVP_MASKS_EXPECT)") | tee $(BEVP_MASKS)/compare-masks.log

# Write two small blocks that differ by one M3 wire, and two bad files
masks-files:
	$(BEVP_MASKS_PYTHON) scripts/write_mask_pair.py $(BEVP_MASKS)

# Arguments: case, comparison arguments, expected line
bevp_comma := ,
bevp_masks_bad = set -o pipefail; if $(BEVP_COMPARE_MASKS) $(2) | tee $(BEVP_MASKS)/$(1).log; then \
		echo "compare-masks-bad: $(1) passed"; exit 1; \
	elif grep -q '$(3)' $(BEVP_MASKS)/$(1).log; then \
		echo "compare-masks-bad: $(1) failed as expected"; \
	else \
		echo "compare-masks-bad: $(1) failed without the expected message"; exit 1; \
	fi

# Show the comparison failing on a changed mask, an unreadable file and a file without the top cell
compare-masks-bad: masks-files
	$(call bevp_masks_bad,expect-m3,$(BEVP_MASKS)/release-a.gds $(BEVP_MASKS)/release-b.gds --expect-unchanged M3,^FAIL M3 changed$(bevp_comma) expected unchanged$$)
	$(call bevp_masks_bad,unreadable,$(BEVP_MASKS)/release-a.gds $(BEVP_MASKS)/unreadable.gds,^FAIL cannot read B .*unreadable.gds)
	$(call bevp_masks_bad,no-top,$(BEVP_MASKS)/two-tops.gds $(BEVP_MASKS)/release-b.gds,^FAIL A .*two-tops.gds has no cell bevp and 2 top cells$$)

# Show the failures, then compare the pair and a file with itself
masks-test: compare-masks-bad
	set -o pipefail; $(BEVP_COMPARE_MASKS) $(BEVP_MASKS)/release-a.gds $(BEVP_MASKS)/release-b.gds \
		--expect-unchanged base | tee $(BEVP_MASKS)/moved.log
	grep -qx 'masks changed (1): M3' $(BEVP_MASKS)/moved.log \
		|| { echo "masks-test: M3 is not the only mask listed as changed"; exit 1; }
	grep -qE '^30/0 +M3 +13 +13 +2$$' $(BEVP_MASKS)/moved.log \
		|| { echo "masks-test: the moved wire did not count as one shape in each file"; exit 1; }
	grep -q '^PASS unchanged as expected: .* M1,' $(BEVP_MASKS)/moved.log \
		|| { echo "masks-test: the base layers were not held"; exit 1; }
	set -o pipefail; $(BEVP_COMPARE_MASKS) $(BEVP_MASKS)/release-b.gds $(BEVP_MASKS)/release-b.gds | tee $(BEVP_MASKS)/same.log
	grep -qx 'masks changed (0): none' $(BEVP_MASKS)/same.log \
		|| { echo "masks-test: a file compared with itself showed a change"; exit 1; }
	@echo "masks-test: PASS"
