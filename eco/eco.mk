# Revision sources

REVB_DIR := build/revb
REVB_RTL := $(REVB_DIR)/rtl
REVB_PATCHES := eco/eco_a.patch eco/eco_b.patch eco/eco_c.patch
REVA_DIR := build/reva
REVA_RTL := $(REVA_DIR)/rtl
REVA_PATCHES := eco/eco_c.patch

.PHONY: revb-rtl reva-rtl

# Patch a copy of the frozen RTL with each patch in turn. The patches were made against the
# frozen files, so any hunk that needs fuzz or a reject stops the build, and the copy is kept
# under rtl.new for a look. ECO c was made on the frozen RTL for both revisions, so in revision
# B, after ECO a and ECO b, its hunks land lower by the lines that those add. Only that offset is
# let through, for ECO c alone.
# Arguments: target folder, patches
define patch_rtl
	rm -rf $(1) $(1).new
	mkdir -p $(dir $(1))
	cp -r rtl $(1).new
	@for patch in $(2); do \
	  echo "rtl: applying $$patch to $(1)"; \
	  output=$$(patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(1).new < $$patch 2>&1); \
	  status=$$?; \
	  echo "$$output"; \
	  allowed='^patching file '; \
	  if [ $$patch = eco/eco_c.patch ]; then allowed='^patching file |^Hunk #[0-9]+ succeeded at [0-9]+ \(offset -?[0-9]+ lines?\)\.$$'; fi; \
	  if [ $$status -ne 0 ] || echo "$$output" | grep -qvE "$$allowed"; then \
	    echo "rtl: $$patch does not apply cleanly"; \
	    exit 1; \
	  fi; \
	done
	mv $(1).new $(1)
endef

# Point each revision's design description at its patched copy and its bench runs.
revb-rtl:
	$(call patch_rtl,$(REVB_RTL),$(REVB_PATCHES))
	python3 scripts/revb_design.py design.json eco/bench_runs.json $(REVB_RTL) $(REVB_DIR)/design.json

reva-rtl:
	$(call patch_rtl,$(REVA_RTL),$(REVA_PATCHES))
	python3 scripts/revb_design.py design.json eco/bench_runs_reva.json $(REVA_RTL) $(REVA_DIR)/design.json
