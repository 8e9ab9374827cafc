# ===========================================================================
# interface.mk  Output load sweep and power by source
# ===========================================================================

# ---------------------------------------------------------------------------
# Output loads
# ---------------------------------------------------------------------------

# The constraints put 10 fF on every output. Each group of outputs is
# loaded in turn from the sweep's loads, doubled while the budgets hold,
# and the step to the first miss is then halved down to the resolution.
LOADS_DIR        ?= $(TIMING_DIR)/output_loads
LOADS_BASE       ?= 10
LOADS_SWEEP      ?= 10 20 40 80 160
LOADS_MAX        ?= 2560
LOADS_RESOLUTION ?= 1
LOADS_SLOPE      ?= 10 40
LOADS_MODES      ?= func shift
LOADS_CORNERS    ?= ss ff

# One session of the sweep. The shell variables mode, corner and fixed
# (loads to time alone, or empty) are set by the caller.
# $(call loads_session,REPORTS)
define loads_session
reports=$(1)/ann_top-$$mode-$$corner; mkdir -p $$reports; rm -f $$reports/*.tsv; \
eval "sdc=\$$sdc_ann_top_$$mode"; eval "view=\$$view_$$corner"; \
TIMING_LEVEL=ann_top TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_PLATFORM=$(TIMING_PLATFORM) \
  TIMING_NETLISTS="$$netlists_ann_top" TIMING_SDC="$$sdc $(TIMING_EXTRA_SDC)" TIMING_VIEWS="$$view" \
  TIMING_REPORTS=$$reports TIMING_REFERENCE=$(TIMING_REFERENCE_DIR)/ann_top-$$mode-$$corner/reference.tcl \
  TIMING_SPEF_ann_slice=$(TIMING_DIR)/ann_slice.spef TIMING_SPEF_ann_top=$(TIMING_DIR)/ann_top.spef \
  LOADS_BASE=$(LOADS_BASE) LOADS_SWEEP="$(LOADS_SWEEP)" LOADS_MAX=$(LOADS_MAX) \
  LOADS_RESOLUTION=$(LOADS_RESOLUTION) LOADS_FIXED="$$fixed" \
  $(TIMING_RUN) tests/timing/output_loads.tcl > $$reports.log 2>&1; code=$$?; \
if grep -q '^output_loads ' $$reports.log; then \
  grep -E '^(FAIL|NOTE)  |^output_loads ' $$reports.log; \
else \
  tail -n 20 $$reports.log; echo "output_loads $$mode $$corner: FAIL, no verdict, log in $$reports.log"; code=1; \
fi; \
[ $$code -eq 0 ]
endef

.PHONY: output-loads

# A first pass sweeps every mode and corner. The smallest limit of each
# group is then timed again in every session, for its slew and slack.
output-loads:
	@$(timing_settings); status=0; labels=; \
	{ $(call timing_snapshot,ann_slice); } || status=1; \
	{ $(call timing_snapshot,ann_top); } || status=1; \
	level=ann_top; reference=; \
	for mode in $(LOADS_MODES); do for corner in $(LOADS_CORNERS); do \
	  labels="$$labels $$mode-$$corner"; \
	  rm -f $(TIMING_REFERENCE_DIR)/$$level-$$mode-$$corner/reference.tcl; \
	  reference_sdc=$(TIMING_REFERENCE_SDC_DIR)/$${level}_$${mode}_$$corner.sdc; \
	  { $(call timing_session,port_reference); } || status=1; \
	  reference_sdc=; fixed=; { $(call loads_session,$(LOADS_DIR)); } || status=1; \
	done; done; \
	if ! fixed=$$(python3 tests/timing/output_loads_table.py limits --root $(LOADS_DIR) --labels $$labels); then \
	  echo "$$fixed"; echo "$@: FAIL"; exit 1; \
	fi; \
	echo "limits to time in every session: $$fixed"; \
	for mode in $(LOADS_MODES); do for corner in $(LOADS_CORNERS); do \
	  { $(call loads_session,$(LOADS_DIR)/limits); } || status=1; \
	done; done; \
	python3 tests/timing/output_loads_table.py table --root $(LOADS_DIR) --limit-root $(LOADS_DIR)/limits \
	  --labels $$labels --slope $(LOADS_SLOPE) || status=1; \
	if [ $$status -eq 0 ]; then echo "$@: PASS"; else echo "$@: FAIL"; fi; \
	exit $$status

# ---------------------------------------------------------------------------
# Power by source
# ---------------------------------------------------------------------------

# The flat top with the sign-off workload's activity: the top's own file
# on the spine and the slice's file on each slice. The stated power of the
# SRAMs and the PLL is read from the sign-off limits.
POWER_DIR                ?= $(TIMING_DIR)/power_sources
POWER_SIGNOFF            ?= build/signoff
POWER_ACTIVITY_ann_top   ?= $(TIMING_SIGNOFF_ann_top)/activity/activity.tcl
POWER_ACTIVITY_ann_slice ?= $(POWER_SIGNOFF)/ann_slice/activity/activity.tcl
POWER_STATED_FILES       ?= signoff/ann_slice.limits.toml signoff/ann_top.limits.toml
POWER_CORNERS            ?= tt
POWER_VIEW_ss            ?= views/ann_pll_ss.lib
POWER_VIEW_tt            ?= views/ann_pll_tt.lib
POWER_VIEW_ff            ?= views/ann_pll_ff.lib

# Share of the leaf pins of each level that must take the workload's
# activity. The rest fall back on the timer's propagated activity.
POWER_COVERAGE ?= 0.99

.PHONY: power-sources

power-sources:
	@$(timing_settings); status=0; \
	power_view_ss="$(POWER_VIEW_ss)"; power_view_tt="$(POWER_VIEW_tt)"; power_view_ff="$(POWER_VIEW_ff)"; \
	{ $(call timing_snapshot,ann_slice); } || status=1; \
	{ $(call timing_snapshot,ann_top); } || status=1; \
	for corner in $(POWER_CORNERS); do \
	  eval "view=\$$power_view_$$corner"; \
	  reports=$(POWER_DIR)/ann_top-func-$$corner; mkdir -p $$reports; rm -f $$reports/*.tsv; \
	  TIMING_LEVEL=ann_top TIMING_MODE=func TIMING_CORNER=$$corner TIMING_PLATFORM=$(TIMING_PLATFORM) \
	    TIMING_NETLISTS="$$netlists_ann_top" TIMING_SDC="$(TIMING_SDC_ann_top_func)" \
	    TIMING_VIEWS="$$view" TIMING_REPORTS=$$reports TIMING_REFERENCE= \
	    TIMING_SPEF_ann_slice=$(TIMING_DIR)/ann_slice.spef TIMING_SPEF_ann_top=$(TIMING_DIR)/ann_top.spef \
	    POWER_ACTIVITY_ann_top=$(POWER_ACTIVITY_ann_top) POWER_ACTIVITY_ann_slice=$(POWER_ACTIVITY_ann_slice) \
	    POWER_LAYOUT_ann_top=$(TIMING_DATABASE_ann_top) POWER_LAYOUT_ann_slice=$(TIMING_DATABASE_ann_slice) \
	    POWER_STATED_FILES="$(POWER_STATED_FILES)" POWER_COVERAGE=$(POWER_COVERAGE) \
	    $(TIMING_RUN) tests/power/power_sources.tcl > $$reports.log 2>&1 || status=1; \
	  if grep -q '^power_sources ' $$reports.log; then \
	    grep -E '^(PASS|FAIL|NOTE)  |^power_sources ' $$reports.log; \
	  else \
	    tail -n 20 $$reports.log; echo "power_sources $$corner: FAIL, no verdict, log in $$reports.log"; status=1; \
	  fi; \
	  if [ -f $$reports/power.tsv ]; then \
	    printf '\n%-46s %5s %10s %10s %10s %10s\n' "Source at $$corner (mW)" count internal switching leakage total; \
	    awk -F'\t' 'NR > 1 { printf "%-46s %5s %10s %10s %10s %10s\n", $$2, $$3, $$4, $$5, $$6, $$7 }' $$reports/power.tsv; \
	  else \
	    echo "power_sources $$corner: no table"; status=1; \
	  fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "$@: PASS"; else echo "$@: FAIL"; fi; \
	exit $$status

# ---------------------------------------------------------------------------
# Bad inputs
# ---------------------------------------------------------------------------

# Each case runs one target with one input changed, in a folder of its
# own, and passes when the target fails with the expected line
INTERFACE_BAD_CASES := loads_missing_spef loads_budget_tight power_missing_activity

loads_missing_spef.case     := output-loads TIMING_SPEF_ann_top=$(TIMING_DIR)/cases/absent.spef LOADS_MODES=func LOADS_CORNERS=ss
loads_budget_tight.case     := output-loads TIMING_EXTRA_SDC=tests/cases/result_budget_tight.sdc LOADS_MODES=func LOADS_CORNERS=ss
power_missing_activity.case := power-sources POWER_ACTIVITY_ann_top=$(TIMING_DIR)/cases/absent.tcl

loads_missing_spef.expect     := ^snapshot ann_top: FAIL, no parasitics .*absent\.spef
loads_budget_tight.expect     := ^FAIL  baseline +clk_south func ss +budgets missed at the constraints. 10 fF: setup result out -
power_missing_activity.expect := ^FAIL  activity +ann_top +no activity file .*absent\.tcl

define interface_bad_case
.PHONY: interface-bad-$(1)
check-interface-bad-inputs: interface-bad-$(1)
interface-bad-$(1):
	@mkdir -p $(TIMING_DIR)/cases
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(2) TIMING_DIR=$(TIMING_DIR)/cases/$(1) > $(TIMING_DIR)/cases/$(1).log 2>&1; status=$$$$?; \
	if [ $$$$status -eq 0 ]; then echo "$(1): FAIL, the target passed the bad input"; exit 1; fi; \
	if ! grep -Eq '$(3)' $(TIMING_DIR)/cases/$(1).log; then \
	  tail -n 20 $(TIMING_DIR)/cases/$(1).log; echo "$(1): FAIL, no line matching '$(3)'"; exit 1; fi; \
	echo "$(1): PASS, $(word 1,$(2)) fails with:"; grep -E '$(3)' $(TIMING_DIR)/cases/$(1).log | head -n 3
endef

.PHONY: check-interface-bad-inputs
$(foreach name,$(INTERFACE_BAD_CASES),$(eval $(call interface_bad_case,$(name),$($(name).case),$($(name).expect))))
