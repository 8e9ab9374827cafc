# ===========================================================================
# Makefile  Build, test and sign-off targets of schongau-ann
# ===========================================================================

LEVELS := ann_slice ann_top

.PHONY: all test designs cells-by-unit check-bad-cells-by-unit ci-ann_slice ci-ann_top signoff

all: test

# Tool-specific targets: simulation, synthesis, layout, equivalence. The
# simulation includes of the release 1.2 ECO are kept for reference only and
# run at that release's commit (README, Release 1.2 ECO files).
include $(filter-out tools/sim_eco%.mk,$(wildcard tools/*.mk))

# Own checks of the layout, timing and power, and proofs of edited RTL
-include tests/checks.mk
-include tests/timing.mk
-include tests/formal.mk
-include tests/interface.mk

# The top is synthesized and placed on the slice's abstract
synth-ann_top: abstract-ann_slice

# ---------------------------------------------------------------------------
# Design files of the sign-off configurations
# ---------------------------------------------------------------------------

designs:
	python3 designs/generate.py
	git diff --exit-code designs/

# ---------------------------------------------------------------------------
# Cells and flops of each unit
# ---------------------------------------------------------------------------

cells-by-unit: units-ann_slice units-ann_top
	python3 flow/common/cells_by_unit.py \
	  ann_slice build/ann_slice/synth_units.v build/ann_slice/synth.v \
	  ann_top build/ann_top/synth_units.v build/ann_top/synth.v > runs/cells_by_unit.tmp
	mv runs/cells_by_unit.tmp runs/cells_by_unit.txt

# The count must stop on a netlist statement that it can't read
check-bad-cells-by-unit:
	@mkdir -p $(FLOW_BUILD)
	@if python3 flow/common/cells_by_unit.py ann_top tests/cases/units_unparsed.v tests/cases/units_unparsed.v \
	    > /dev/null 2> $(FLOW_BUILD)/cells_by_unit_bad.log; then \
	  echo "check-bad-cells-by-unit: FAIL, the bad netlist was counted"; exit 1; \
	fi
	@grep 'unparsed statement in ann_top' $(FLOW_BUILD)/cells_by_unit_bad.log \
	  || { echo "check-bad-cells-by-unit: FAIL, no unparsed statement reported"; exit 1; }
	@echo "check-bad-cells-by-unit: PASS"

# ---------------------------------------------------------------------------
# Figure of the routed top
# ---------------------------------------------------------------------------

TOP_FIGURE := doc/figures/ann_top_final.png

.PHONY: figure-ann_top
figure-ann_top: final-ann_top
	FLOW_BUILD=$(FLOW_BUILD)/ann_top FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_FIGURE=$(TOP_FIGURE) \
	  QT_QPA_PLATFORM=offscreen $(VIEWER) -exit -no_splash flow/ann_top/figure.tcl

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

ci-ann_top: gds-ann_top extract-ann_slice extract-ann_top
	signoff run signoff/ann_top.toml --early build/ann_top/place.def --out $(EARLY_OUT)/ann_top
	signoff run signoff/ann_top.toml -D stage=final --only placement,macros,grid,routing,constrained,slack --out build/signoff/ci_ann_top -j 4
	$(MAKE) check-layout-ann_top check-vt-ann_top check-wiring-ann_top equivalence-ann_top flat-timing

# ---------------------------------------------------------------------------
# Sign-off of every level from a clean build
# ---------------------------------------------------------------------------

# Every step runs even when an earlier one fails, and the summary lists the
# failures. The slice goes first, because the top's sign-off asks that each
# hardened block has passed its own whole run.
# A release run adds SIGNOFF_FLAGS=--release, which fails any open item.
# The sign-off command refuses --record in a release run, so the record's
# figures are written beforehand by runs of its groups with --record.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS  ?= 8

SIGNOFF_STEPS := \
  "signoff run signoff/ann_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)" \
  "signoff run signoff/ann_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)" \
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
  "$(MAKE) sim-capture-top" \
  "$(MAKE) sim-xcheck" \
  "$(MAKE) worst-paths" \
  "$(MAKE) output-loads" \
  "$(MAKE) power-sources"

# The machine's memory in use (total less available) is sampled every
# 10 s through the steps, and the peak of each step is printed at the end.
SIGNOFF_MEMORY = $(FLOW_BUILD)/signoff/memory.log

signoff: gds-ann_slice gds-ann_top extract-ann_slice views-ann_top
	@mkdir -p $(dir $(SIGNOFF_MEMORY)); : > $(SIGNOFF_MEMORY); \
	( while sleep 10; do \
	    awk -v time=$$(date +%s) '/^MemTotal:/ {total = $$2} /^MemAvailable:/ {free = $$2} \
	      END {printf "%d %.2f\n", time, (total - free) / 1048576}' /proc/meminfo; \
	  done ) >> $(SIGNOFF_MEMORY) & sampler=$$!; \
	failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  start=$$(date +%s); echo "step $$start $$step" >> $(SIGNOFF_MEMORY); \
	  sh -c "$$step" || failed="$$failed\n  $$step"; \
	  echo "--- $$(( $$(date +%s) - start )) s"; \
	done; \
	kill $$sampler; \
	echo "=== peak memory in use, GiB"; \
	awk '$$1 == "step" {name = $$0; sub(/^step [0-9]+ /, "", name); steps[++count] = name; next} \
	  count {if ($$2 > peak[count]) peak[count] = $$2; if ($$2 > whole) whole = $$2} \
	  END {for (i = 1; i <= count; i++) printf "%6s  %s\n", (i in peak) ? sprintf("%.1f", peak[i]) : "--", steps[i]; \
	    printf "%6.1f  all steps\n", whole}' $(SIGNOFF_MEMORY); \
	if [ -n "$$failed" ]; then printf "signoff steps failed:$$failed\n"; exit 1; fi; \
	echo "signoff steps: all passed"
