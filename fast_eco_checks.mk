# ==================================================================
# fast_eco_checks.mk : mask comparison of the metal-only revision
# ==================================================================

.PHONY: fast-eco-check-masks fast-eco-check-masks-fails

MASKS_RELEASE := build/sfd_fast/final.gds
MASKS_CHANGED := build/sfd_fast_eco/final.gds
MASKS_CHECKS  := build/checks_fast_eco
MASKS_BAD     := $(MASKS_CHECKS)/masks_bad
MASKS_FAULT   := ^MISS  2/0 +fin +differs, .*, moved or changed

# $(call compare_masks,REFERENCE,CHANGED,LOG)
compare_masks = klayout -zz -r scripts/compare_masks.py -rd reference=$(1) -rd changed=$(2) -rd threads=$(or $(THREADS),8) > $(3) 2>&1

# The GDS files are not prerequisites, because the grade's rules would
# rebuild them. The comparison fails on a missing file instead.
fast-eco-check-masks:
	@mkdir -p $(MASKS_CHECKS)/masks
	@$(call compare_masks,$(MASKS_RELEASE),$(MASKS_CHANGED),$(MASKS_CHECKS)/masks/compare_masks.log); \
	status=$$?; grep -E "^(pass|MISS|info)|^mask check:" $(MASKS_CHECKS)/masks/compare_masks.log; \
	[ $$status -eq 0 ] && grep -q "^mask check: every base layer identical" $(MASKS_CHECKS)/masks/compare_masks.log

# A copy of the release GDS with one logic cell moved by a site. Every
# miss must be a base layer, and the fin layer must name that cell.
fast-eco-check-masks-fails:
	@rm -rf $(MASKS_BAD) && mkdir -p $(MASKS_BAD)
	@klayout -zz -r tests/cases/bad_masks.py -rd source=$(MASKS_RELEASE) -rd out=$(MASKS_BAD)/bad_masks.gds \
	  > $(MASKS_BAD)/bad_masks.log 2>&1 || { cat $(MASKS_BAD)/bad_masks.log; exit 1; }
	@$(call expect_failure,mask,$(call compare_masks,$(MASKS_RELEASE),$(MASKS_BAD)/bad_masks.gds,$(MASKS_BAD)/compare_masks.log),$(MASKS_BAD)/compare_masks.log,$(MASKS_FAULT))
	@grep -E "^MISS|^mask check:" $(MASKS_BAD)/compare_masks.log
	@moved=$$(sed -n 's/^bad_masks: moved \([^ ]*\) .*/\1/p' $(MASKS_BAD)/bad_masks.log); \
	[ -n "$$moved" ] && grep "^MISS  2/0 " $(MASKS_BAD)/compare_masks.log | grep -Fq "moved or changed $$moved (" && \
	  ! grep "^MISS" $(MASKS_BAD)/compare_masks.log | grep -Evq "^MISS  [0-9]+/[0-9]+ .* differs, " || \
	  { echo "the mask check did not fail on the moved cell alone"; exit 1; }
