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
# for a look. ECO c was made on the frozen RTL for both revisions, so in revision B, after ECO a
# and ECO b, its hunks land lower by the lines that those add. Only that offset is let through,
# for ECO c alone. The copy replaces the old one only when its content differs, so that a
# rebuild of the same text leaves the ECO stages built on it as they are, and runs of make that
# patch at the same time each work in a folder of their own.
# Arguments: target folder, patches
define patch_rtl
	@mkdir -p $(dir $(1))
	@work=$$(mktemp -d $(1).XXXXXX) && chmod 755 $$work || exit 1; \
	cp -r rtl/. $$work/; \
	for patch in $(2); do \
	  echo "rtl: applying $$patch to $(1)"; \
	  output=$$(patch -p1 --fuzz=0 --no-backup-if-mismatch -d $$work < $$patch 2>&1); \
	  status=$$?; \
	  echo "$$output"; \
	  allowed='^patching file '; \
	  if [ $$patch = eco/eco_c.patch ]; then allowed='^patching file |^Hunk #[0-9]+ succeeded at [0-9]+ \(offset -?[0-9]+ lines?\)\.$$'; fi; \
	  if [ $$status -ne 0 ] || echo "$$output" | grep -qvE "$$allowed"; then \
	    echo "rtl: $$patch does not apply cleanly, the copy stays in $$work"; \
	    exit 1; \
	  fi; \
	done; \
	if [ -d $(1) ] && diff -rq $(1) $$work > /dev/null; then \
	  rm -rf $$work; echo "rtl: $(1) is unchanged"; \
	else \
	  rm -rf $(1); mv -T $$work $(1) 2> /dev/null || { diff -rq $(1) $$work && rm -rf $$work; } || exit 1; \
	  echo "rtl: $(1) written"; \
	fi
endef

# Write a revision's design description through a file of its own, for the same reason
# Arguments: runs file, patched folder, description
define design_file
	@work=$$(mktemp $(3).XXXXXX) && chmod 644 $$work && python3 scripts/revb_design.py design.json $(1) $(2) $$work \
		&& mv $$work $(3)
endef

# Point each revision's design description at its patched copy and its bench runs.
revb-rtl:
	$(call patch_rtl,$(REVB_RTL),$(REVB_PATCHES))
	$(call design_file,eco/bench_runs.json,$(REVB_RTL),$(REVB_DIR)/design.json)

reva-rtl:
	$(call patch_rtl,$(REVA_RTL),$(REVA_PATCHES))
	$(call design_file,eco/bench_runs_reva.json,$(REVA_RTL),$(REVA_DIR)/design.json)
