# ===========================================================================
# Makefile  Build, test and sign-off targets of schongau-ann
# ===========================================================================

LEVELS := ann_slice ann_top

.PHONY: all test designs ci-ann_slice ci-ann_top signoff

all: test

# Tool-specific targets: simulation, synthesis, layout, equivalence
include $(wildcard tools/*.mk)

# Own checks of the layout, timing and power
-include tests/checks.mk
-include tests/timing.mk

# The top is synthesized and placed on the slice's abstract
synth-ann_top: abstract-ann_slice

# ---------------------------------------------------------------------------
# Design files of the sign-off configurations
# ---------------------------------------------------------------------------

designs:
	python3 designs/generate.py
	git diff --exit-code designs/

# ---------------------------------------------------------------------------
# Tests of the RTL
# ---------------------------------------------------------------------------

test: designs sim-model sim-bench sim-latency sim-xcheck

# ---------------------------------------------------------------------------
# Flow of each level at full size, as CI runs it
# ---------------------------------------------------------------------------

EARLY_OUT = build/signoff/early

ci-ann_slice: final-ann_slice
	signoff run signoff/ann_slice.toml --early build/ann_slice/place.def --out $(EARLY_OUT)/ann_slice
	signoff run signoff/ann_slice.toml -D stage=final --only placement,macros,grid,routing,constrained,slack --out build/signoff/ci_ann_slice -j 4
	$(MAKE) check-layout-ann_slice check-vt-ann_slice equivalence-ann_slice

ci-ann_top: gds-ann_top
	signoff run signoff/ann_top.toml --early build/ann_top/place.def --out $(EARLY_OUT)/ann_top
	signoff run signoff/ann_top.toml -D stage=final --only placement,macros,grid,routing,constrained,slack --out build/signoff/ci_ann_top -j 4
	$(MAKE) check-layout-ann_top check-vt-ann_top check-wiring-ann_top equivalence-ann_top flat-timing

# ---------------------------------------------------------------------------
# Sign-off of every level from a clean build
# ---------------------------------------------------------------------------

# Every step runs even when an earlier one fails, and the summary lists the
# failures. The slice goes first, because the top's sign-off asks that each
# hardened block has passed its own whole run.
SIGNOFF_STEPS := \
  "signoff run signoff/ann_slice.toml -j 8" \
  "signoff run signoff/ann_top.toml -j 8" \
  "$(MAKE) check-layout-ann_slice" \
  "$(MAKE) check-layout-ann_top" \
  "$(MAKE) check-vt-ann_slice" \
  "$(MAKE) check-vt-ann_top" \
  "$(MAKE) check-wiring-ann_top" \
  "$(MAKE) equivalence-ann_slice" \
  "$(MAKE) equivalence-ann_top" \
  "$(MAKE) flat-timing" \
  "$(MAKE) check-handoff" \
  "$(MAKE) check-clock-tree" \
  "$(MAKE) check-pll-drop" \
  "$(MAKE) sim-scan-slice" \
  "$(MAKE) sim-scan-top" \
  "$(MAKE) sim-xcheck"

signoff: gds-ann_slice gds-ann_top views-ann_top
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  sh -c "$$step" || failed="$$failed\n  $$step"; \
	done; \
	if [ -n "$$failed" ]; then printf "signoff steps failed:$$failed\n"; exit 1; fi; \
	echo "signoff steps: all passed"
