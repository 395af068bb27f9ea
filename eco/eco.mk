# Revision B sources

REVB_DIR := build/revb
REVB_RTL := $(REVB_DIR)/rtl
REVB_PATCHES := eco/eco_a.patch eco/eco_b.patch

.PHONY: revb-rtl

# Patch a copy of the frozen RTL, ECO a first. The patches were made against these exact files,
# so any hunk that needs an offset, fuzz or a reject stops the build, and the copy is kept
# under rtl.new for a look.
revb-rtl:
	rm -rf $(REVB_RTL) $(REVB_RTL).new
	mkdir -p $(REVB_DIR)
	cp -r rtl $(REVB_RTL).new
	@for patch in $(REVB_PATCHES); do \
	  echo "revb-rtl: applying $$patch"; \
	  output=$$(patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(REVB_RTL).new < $$patch 2>&1); \
	  status=$$?; \
	  echo "$$output"; \
	  if [ $$status -ne 0 ] || echo "$$output" | grep -qv '^patching file '; then \
	    echo "revb-rtl: $$patch does not apply cleanly"; \
	    exit 1; \
	  fi; \
	done
	mv $(REVB_RTL).new $(REVB_RTL)
# Point the design description at the patched copy and the revision B bench runs.
	python3 scripts/revb_design.py design.json eco/bench_runs.json $(REVB_RTL) $(REVB_DIR)/design.json
