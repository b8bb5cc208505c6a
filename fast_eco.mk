# ==================================================================
# fast_eco.mk : the 1.20 GHz grade's metal-only revision
# ==================================================================

# Included by the Makefile. The revision's RTL, model and bench are the
# grade's with the patches of eco/ applied to a copy, in the order
# listed: the model and bench first, then the RTL.

FAST_ECO         := build/sfd_fast_eco
FAST_ECO_SOURCE  := $(FAST_ECO)/source
FAST_ECO_DESIGN  := $(FAST_ECO_SOURCE)/design_fast.json
FAST_ECO_PATCHES := $(wildcard eco/fast_clamp_bench.patch eco/fast_clamp_rtl.patch)
FAST_FILES       := $(sort $(shell python3 -c 'import json; d = json.load(open("design_fast.json")); \
                      print(" ".join(d["files"] + d["bench"]["files"] + [d["model"]]))' 2>/dev/null))

.PHONY: fast-eco-source

fast-eco-source: $(FAST_ECO_DESIGN)

# ------------------------------------------------------------------
# Patched copy of the grade's sources
# ------------------------------------------------------------------

$(FAST_ECO_DESIGN): design_fast.json $(FAST_FILES) $(FAST_ECO_PATCHES) scripts/eco_source.py
	@rm -rf $(FAST_ECO_SOURCE) && mkdir -p $(FAST_ECO_SOURCE)
	@cp --parents design_fast.json $(FAST_FILES) $(FAST_ECO_SOURCE)
	@for patch in $(FAST_ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --quiet -d $(FAST_ECO_SOURCE) < $$patch || exit 1; \
	done
	python3 scripts/eco_source.py design_fast.json $(FAST_ECO_SOURCE)
