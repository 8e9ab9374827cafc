# ===========================================================================
# timing.mk  Flat timing, clock tree and PLL supply checks
# ===========================================================================

TIMING_DIR      ?= build/flat
TIMING_PLATFORM ?= $(FLOW_HOME)/platforms/asap7

# Open tools by default. tools/flat.mk names the layout tool, which reads
# the flow's databases and times the flat design far faster.
TIMING_RUN  ?= sta -no_splash -exit
NETLIST_RUN ?= openroad -no_splash -exit -threads 1

# Layout of each level: the top's folder, the stage, its database or DEF
# and its parasitics from the kit's extraction rules. The router's own
# extraction reads about 8% more capacitance, and put the top's worst path
# 13 ps below sign-off.
TIMING_BUILD_ann_top      ?= build/ann_top
TIMING_STAGE_ann_slice    ?= final
TIMING_STAGE_ann_top      ?= final
TIMING_DATABASE_ann_slice ?= build/ann_slice/$(TIMING_STAGE_ann_slice).def
TIMING_DATABASE_ann_top   ?= $(TIMING_BUILD_ann_top)/$(TIMING_STAGE_ann_top).def
TIMING_SPEF_ann_slice     ?= build/ann_slice/extract.spef
TIMING_SPEF_ann_top       ?= $(TIMING_BUILD_ann_top)/extract.spef

# Abstracts that a DEF of each level needs
TIMING_MACRO_LEFS_ann_slice ?= $(TIMING_PLATFORM)/lef/fakeram_256x128.lef $(TIMING_PLATFORM)/lef/fakeram7_64x256.lef
TIMING_MACRO_LEFS_ann_top   ?= build/ann_slice/views/ann_slice.lef views/ann_pll.lef

# Netlists that each level's timing links
TIMING_NETLISTS_ann_slice = $(TIMING_DIR)/ann_slice.v
TIMING_NETLISTS_ann_top   = $(TIMING_DIR)/ann_slice.v $(TIMING_DIR)/ann_top.v

# Constraints by level and mode, with any extra file of a bad input
TIMING_SDC_ann_slice_func  ?= constraints/ann_slice.sdc
TIMING_SDC_ann_slice_shift ?= constraints/ann_slice_shift.sdc
TIMING_SDC_ann_top_func    ?= constraints/ann_top.sdc
TIMING_SDC_ann_top_shift   ?= constraints/ann_top_shift.sdc
TIMING_EXTRA_SDC           ?=

# Modes in which test_mode holds the PLL's lock off every register, so
# that the lock check looks for no path from the pin instead of a bounded one
TIMING_LOCK_HELD_MODES ?= shift

# The PLL's own view at each corner
TIMING_VIEW_ss ?= views/ann_pll_ss.lib
TIMING_VIEW_ff ?= views/ann_pll_ff.lib

TIMING_MODES   ?= func shift
TIMING_CORNERS ?= ss ff

# Sign-off output of the top, with its per-net drop
TIMING_SIGNOFF_ann_top ?= build/signoff/ann_top
PLL_DROP_DIR           ?= $(TIMING_SIGNOFF_ann_top)/ir

# ---------------------------------------------------------------------------
# Runners
# ---------------------------------------------------------------------------

# Netlist and parasitics of one level, copied together so that a layout
# rebuilt during the checks can't mix two versions; or a failure naming
# what is missing or stale
# $(call timing_snapshot,LEVEL)
define timing_snapshot
mkdir -p $(TIMING_DIR); rm -f $(TIMING_DIR)/$(1).v $(TIMING_DIR)/$(1).spef; \
if [ ! -f $(TIMING_DATABASE_$(1)) ]; then \
  echo "snapshot $(1): FAIL, no layout $(TIMING_DATABASE_$(1))"; false; \
elif [ ! -f $(TIMING_SPEF_$(1)) ]; then \
  echo "snapshot $(1): FAIL, no parasitics $(TIMING_SPEF_$(1))"; false; \
elif [ $(TIMING_DATABASE_$(1)) -nt $(TIMING_SPEF_$(1)) ]; then \
  echo "snapshot $(1): FAIL, $(TIMING_SPEF_$(1)) is older than $(TIMING_DATABASE_$(1))"; false; \
elif cp $(TIMING_SPEF_$(1)) $(TIMING_DIR)/$(1).spef && \
     TIMING_DATABASE=$(TIMING_DATABASE_$(1)) TIMING_NETLIST=$(TIMING_DIR)/$(1).v TIMING_PLATFORM=$(TIMING_PLATFORM) \
       TIMING_MACRO_LEFS="$(TIMING_MACRO_LEFS_$(1))" $(NETLIST_RUN) tests/timing/netlist.tcl > $(TIMING_DIR)/$(1).netlist.log 2>&1 \
     && [ -s $(TIMING_DIR)/$(1).v ] && [ ! $(TIMING_DATABASE_$(1)) -nt $(TIMING_DIR)/$(1).spef ]; then \
  true; \
else \
  tail -n 20 $(TIMING_DIR)/$(1).netlist.log; rm -f $(TIMING_DIR)/$(1).v $(TIMING_DIR)/$(1).spef; \
  echo "snapshot $(1): FAIL, no netlist or a layout rebuilt meanwhile, log in $(TIMING_DIR)/$(1).netlist.log"; false; \
fi
endef

# One session of a script at one level, mode and corner. Only the item and
# verdict lines are shown, or the end of the log when the verdict is
# missing. The shell variables level, mode, corner and reference (a file of
# reference registers, or empty) are set by the caller.
# $(call timing_session,SCRIPT)
define timing_session
reports=$(TIMING_DIR)/$(1)/$$level-$$mode-$$corner; mkdir -p $$reports; \
eval "sdc=\$$sdc_$${level}_$$mode"; eval "view=\$$view_$$corner"; eval "netlists=\$$netlists_$$level"; \
TIMING_LEVEL=$$level TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_PLATFORM=$(TIMING_PLATFORM) \
  TIMING_NETLISTS="$$netlists" TIMING_SDC="$$sdc $(TIMING_EXTRA_SDC)" \
  TIMING_VIEWS="$$( [ $$level = ann_top ] && echo $$view )" TIMING_REPORTS=$$reports TIMING_REFERENCE="$$reference" \
  TIMING_REFERENCE_SDC="$$reference_sdc" \
  TIMING_SPEF_ann_slice=$(TIMING_DIR)/ann_slice.spef TIMING_SPEF_ann_top=$(TIMING_DIR)/ann_top.spef \
  $(if $(TIMING_LOCK_HELD_MODES),TIMING_LOCK_HELD_MODES="$(TIMING_LOCK_HELD_MODES)" )$(TIMING_RUN) tests/timing/$(1).tcl > $$reports.log 2>&1; code=$$?; \
if grep -q '^$(1) ' $$reports.log; then \
  grep -E '^(FAIL|NOTE)  |^$(1) ' $$reports.log; \
else \
  tail -n 20 $$reports.log; echo "$(1) $$level $$mode $$corner: FAIL, no verdict, log in $$reports.log"; code=1; \
fi; \
[ $$code -eq 0 ]
endef

# Shell variables that the sessions read
define timing_settings
sdc_ann_slice_func="$(TIMING_SDC_ann_slice_func)"; sdc_ann_slice_shift="$(TIMING_SDC_ann_slice_shift)"; \
sdc_ann_top_func="$(TIMING_SDC_ann_top_func)"; sdc_ann_top_shift="$(TIMING_SDC_ann_top_shift)"; \
view_ss="$(TIMING_VIEW_ss)"; view_ff="$(TIMING_VIEW_ff)"; \
netlists_ann_slice="$(TIMING_NETLISTS_ann_slice)"; netlists_ann_top="$(TIMING_NETLISTS_ann_top)"
endef

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

.PHONY: flat-timing check-clock-tree check-pll-drop

# Both levels as one design, in every mode at both corners. A first session
# finds the spine's reference registers, from which the second counts the
# port budgets.
TIMING_REFERENCE_DIR ?= $(TIMING_DIR)/port_reference

# The top's hand-off constraints of each mode and corner, whose reference
# register flat timing takes for the port budgets that count from the mean
# clock arrival, so that both time the ports from the same register
TIMING_REFERENCE_SDC_DIR ?= $(TIMING_BUILD_ann_top)/views

flat-timing:
	@$(timing_settings); status=0; rm -f $(TIMING_DIR)/flat_timing/*/summary.tsv; \
	{ $(call timing_snapshot,ann_slice); } || status=1; \
	{ $(call timing_snapshot,ann_top); } || status=1; \
	level=ann_top; \
	for mode in $(TIMING_MODES); do for corner in $(TIMING_CORNERS); do \
	  reference=; rm -f $(TIMING_DIR)/port_reference/$$level-$$mode-$$corner/reference.tcl; \
	  reference_sdc=$(TIMING_REFERENCE_SDC_DIR)/$${level}_$${mode}_$$corner.sdc; \
	  { $(call timing_session,port_reference); } || status=1; \
	  reference=$(TIMING_REFERENCE_DIR)/$$level-$$mode-$$corner/reference.tcl; reference_sdc=; \
	  { $(call timing_session,flat_timing); } || status=1; \
	done; done; \
	printf '\n%-6s %-6s %12s %12s %12s %12s\n' mode corner "setup wns" "setup tns" "hold wns" "hold tns"; \
	for mode in $(TIMING_MODES); do for corner in $(TIMING_CORNERS); do \
	  summary=$(TIMING_DIR)/flat_timing/ann_top-$$mode-$$corner/summary.tsv; \
	  if [ -f $$summary ]; then \
	    awk -F'\t' '{ printf "%-6s %-6s %12.1f %12.1f %12.1f %12.1f\n", $$1, $$2, $$3, $$4, $$5, $$6 }' $$summary; \
	  else \
	    printf '%-6s %-6s %12s\n' $$mode $$corner "not timed"; status=1; \
	  fi; \
	done; done; \
	if [ $$status -eq 0 ]; then echo "$@: PASS"; else echo "$@: FAIL"; fi; \
	exit $$status

# The worst setup paths of both levels as one design in the functional
# mode at SS, with the delay of each split into cells, wire and clock
.PHONY: worst-paths
worst-paths:
	@$(timing_settings); status=0; \
	{ $(call timing_snapshot,ann_slice); } || status=1; \
	{ $(call timing_snapshot,ann_top); } || status=1; \
	level=ann_top; mode=func; corner=ss; \
	reference=; rm -f $(TIMING_DIR)/port_reference/$$level-$$mode-$$corner/reference.tcl; \
	reference_sdc=$(TIMING_REFERENCE_SDC_DIR)/$${level}_$${mode}_$$corner.sdc; \
	{ $(call timing_session,port_reference); } || status=1; \
	reference=$(TIMING_REFERENCE_DIR)/$$level-$$mode-$$corner/reference.tcl; reference_sdc=; \
	{ $(call timing_session,worst_paths); } || status=1; \
	if [ $$status -eq 0 ]; then echo "$@: PASS, table in $(TIMING_DIR)/worst_paths/$$level-$$mode-$$corner/worst_paths.tsv"; \
	else echo "$@: FAIL"; fi; \
	exit $$status

# Insertion delay, skew and clock slew of the slice alone and of the top
# with its slices
check-clock-tree:
	@$(timing_settings); status=0; reference=; \
	{ $(call timing_snapshot,ann_slice); } || status=1; \
	{ $(call timing_snapshot,ann_top); } || status=1; \
	for level in ann_slice ann_top; do \
	  for mode in $(TIMING_MODES); do for corner in $(TIMING_CORNERS); do \
	    { $(call timing_session,clock_tree); } || status=1; \
	  done; done; \
	done; \
	if [ $$status -eq 0 ]; then echo "$@: PASS"; else echo "$@: FAIL"; fi; \
	exit $$status

# Static drop of the PLL supply pair from the top's sign-off results
check-pll-drop:
	@tclsh tests/power/pll_drop.tcl $(PLL_DROP_DIR)

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

# The top's hand-off folder, the sign-off report and flat timing reports
# whose figures the views must give again, and the port driver that
# sign-off's environment puts on every input
HANDOFF_DIR       ?= $(TIMING_BUILD_ann_top)/views
HANDOFF_OUT       ?= $(TIMING_DIR)/handoff
HANDOFF_SIGNOFF   ?= $(TIMING_SIGNOFF_ann_top)/report.json
HANDOFF_FLAT      ?= $(TIMING_DIR)/flat_timing
HANDOFF_DRIVER    ?= BUFx2_ASAP7_75t_L Y
HANDOFF_MODES     ?= func shift
HANDOFF_CORNERS   ?= ss ff
HANDOFF_MODEL_CORNERS ?= ss tt ff

# The comparison with sign-off runs in sign-off's own timer, so that a
# difference is the views' and not the timers'
HANDOFF_SIGNOFF_RUN ?= openroad -exit -no_splash -threads 4

# Largest difference in ps from sign-off's and flat timing's worst slack,
# and between the Liberty view and the netlist at a port
HANDOFF_TOLERANCE       ?= 3
HANDOFF_MODEL_TOLERANCE ?= 3

# Bad inputs only: files left out of the copy, and files made from
# another by an awk script ("-" copies it unchanged), as TARGET SOURCE
# SCRIPT triples
HANDOFF_DROP ?=
HANDOFF_EDIT ?=

# One session of a script. The shell variables label, mode, corner and
# side are set by the caller.
# $(call handoff_session,SCRIPT,REPORTS,LOG,TIMER)
define handoff_session
mkdir -p $(2); \
HANDOFF_INPUTS=$(HANDOFF_OUT)/inputs HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_SIDE=$$side \
  HANDOFF_REPORTS=$(2) HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF) HANDOFF_FLAT=$(HANDOFF_FLAT) HANDOFF_DRIVER="$(HANDOFF_DRIVER)" \
  HANDOFF_TOLERANCE=$(HANDOFF_TOLERANCE) HANDOFF_MODEL_TOLERANCE=$(HANDOFF_MODEL_TOLERANCE) \
  TIMING_PLATFORM=$(TIMING_PLATFORM) $(4) tests/timing/$(1).tcl > $(3) 2>&1; code=$$?; \
if grep -q '^$(1) ' $(3); then \
  grep -E '^(FAIL|NOTE)  |^$(1) ' $(3); \
else \
  tail -n 20 $(3); echo "$(1) $$label: FAIL, no verdict, log in $(3)"; code=1; \
fi; \
[ $$code -eq 0 ]
endef

.PHONY: check-handoff

# The checksum list must match the hand-off folder and hold every file in
# it. The files are then copied, so that a rebuild during the sessions
# can't mix two versions, and each mode and corner is timed from the copy
# alone, first on the slice's views against sign-off, then flat with the
# slice's netlist and parasitics against flat timing. The Liberty view of
# each corner is then timed at its ports against the netlist.
check-handoff:
	@status=0; inputs=$(HANDOFF_OUT)/inputs; rm -rf $$inputs; mkdir -p $$inputs; \
	rm -f $(HANDOFF_OUT)/handoff_timing/*/summary.tsv $(HANDOFF_OUT)/handoff_flat/*/summary.tsv; \
	if [ ! -f $(HANDOFF_DIR)/ann_top.sha256 ]; then \
	  echo "handoff inputs: FAIL, no checksum list $(HANDOFF_DIR)/ann_top.sha256"; status=1; \
	else \
	  if ! ( cd $(HANDOFF_DIR) && sha256sum --check --quiet ann_top.sha256 ); then \
	    echo "handoff inputs: FAIL, $(HANDOFF_DIR) differs from its checksum list"; status=1; \
	  fi; \
	  for file in $$(ls $(HANDOFF_DIR)); do \
	    [ $$file = ann_top.sha256 ] && continue; \
	    if ! awk -v name="$$file" '$$2 == name || $$2 == "*" name { found = 1 } END { exit !found }' $(HANDOFF_DIR)/ann_top.sha256; then \
	      echo "handoff inputs: FAIL, $$file is not in the checksum list"; status=1; \
	    fi; \
	  done; \
	fi; \
	for file in $$(ls $(HANDOFF_DIR) | grep -v '\.gds$$'); do \
	  case " $(HANDOFF_DROP) " in *" $$file "*) continue ;; esac; \
	  cp $(HANDOFF_DIR)/$$file $$inputs/; \
	done; \
	set -- $(HANDOFF_EDIT); \
	while [ $$# -ge 3 ]; do \
	  if [ "$$3" = - ]; then cp $(HANDOFF_DIR)/$$2 $$inputs/$$1; else awk -f $$3 $(HANDOFF_DIR)/$$2 > $$inputs/$$1; fi || status=1; \
	  echo "NOTE  edited            $$1 made from $$2 by $$3"; shift 3; \
	done; \
	side=; \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  label=$$mode-$$corner; \
	  { $(call handoff_session,handoff_timing,$(HANDOFF_OUT)/handoff_timing/$$label,$(HANDOFF_OUT)/handoff_timing/$$label.log,$(HANDOFF_SIGNOFF_RUN)); } || status=1; \
	done; done; \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  label=$$mode-$$corner; \
	  { $(call handoff_session,handoff_flat,$(HANDOFF_OUT)/handoff_flat/$$label,$(HANDOFF_OUT)/handoff_flat/$$label.log,$(TIMING_RUN)); } || status=1; \
	done; done; \
	mode=func; \
	for corner in $(HANDOFF_MODEL_CORNERS); do for side in netlist model; do \
	  label=$$side-$$corner; \
	  { $(call handoff_session,handoff_model,$(HANDOFF_OUT)/handoff_model/$$corner,$(HANDOFF_OUT)/handoff_model/$$label.log,$(TIMING_RUN)); } || status=1; \
	done; done; \
	for part in handoff_timing:sign-off handoff_flat:flat; do \
	  script=$${part%%:*}; against=$${part#*:}; \
	  printf '\n%-6s %-6s %12s %12s %12s %12s\n' mode corner "setup" "$$against" "hold" "$$against"; \
	  for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    summary=$(HANDOFF_OUT)/$$script/$$mode-$$corner/summary.tsv; \
	    if [ -f $$summary ]; then \
	      awk -F'\t' '{ printf "%-6s %-6s %12.1f %12.1f %12.1f %12.1f\n", $$1, $$2, $$3, $$4, $$5, $$6 }' $$summary; \
	    else \
	      printf '%-6s %-6s %12s\n' $$mode $$corner "not timed"; status=1; \
	    fi; \
	  done; done; \
	done; \
	if [ $$status -eq 0 ]; then echo "$@: PASS"; else echo "$@: FAIL"; fi; \
	exit $$status

# ---------------------------------------------------------------------------
# Bad inputs
# ---------------------------------------------------------------------------

# Each case runs one check with one input changed, in a folder of its own,
# and passes when the check fails with the expected line. A case gives its
# target, its make settings and the line.
TIMING_BAD_CASES := \
  flat_missing_spef flat_swapped_corner flat_setup_tight flat_scan_in_free \
  flat_reference_missing flat_clock_stopped flat_south_from_mean flat_scan_en_held \
  clock_slew_tight boundary_skew_slow pll_drop_over pll_drop_missing worst_paths_missing_spef \
  flat_lock_not_held flat_reference_sdc_missing

flat_missing_spef.case     := flat-timing TIMING_SPEF_ann_top=$(TIMING_DIR)/cases/absent.spef
flat_swapped_corner.case   := flat-timing TIMING_VIEW_ss=views/ann_pll_ff.lib TIMING_CORNERS=ss TIMING_MODES=func
flat_setup_tight.case      := flat-timing TIMING_EXTRA_SDC=tests/cases/setup_tight.sdc TIMING_CORNERS=ss TIMING_MODES=func
flat_scan_in_free.case     := flat-timing TIMING_EXTRA_SDC=tests/cases/scan_in_free.sdc TIMING_CORNERS=ss TIMING_MODES=func
flat_reference_missing.case := flat-timing TIMING_REFERENCE_DIR=$(TIMING_DIR)/cases/absent TIMING_CORNERS=ss TIMING_MODES=func
flat_clock_stopped.case    := flat-timing TIMING_EXTRA_SDC=tests/cases/core_clock_stopped.sdc TIMING_CORNERS=ss TIMING_MODES=func
flat_south_from_mean.case  := flat-timing TIMING_EXTRA_SDC=tests/cases/south_budget_mean.sdc TIMING_CORNERS=ss TIMING_MODES=func
flat_scan_en_held.case     := flat-timing TIMING_EXTRA_SDC=tests/cases/scan_en_held.sdc TIMING_CORNERS=ss TIMING_MODES=shift
clock_slew_tight.case      := check-clock-tree TIMING_EXTRA_SDC=tests/cases/clock_slew_tight.sdc TIMING_CORNERS=ff TIMING_MODES=shift
boundary_skew_slow.case    := check-clock-tree TIMING_EXTRA_SDC=tests/cases/slice_tree_slow.sdc TIMING_CORNERS=ss TIMING_MODES=func
pll_drop_over.case         := check-pll-drop PLL_DROP_DIR=tests/cases/pll_drop_over
pll_drop_missing.case      := check-pll-drop PLL_DROP_DIR=tests/cases/pll_drop_missing
worst_paths_missing_spef.case := worst-paths TIMING_SPEF_ann_slice=$(TIMING_DIR)/cases/absent.spef

flat_lock_not_held.case    := flat-timing TIMING_EXTRA_SDC=tests/cases/lock_or_open.sdc TIMING_CORNERS=ss TIMING_MODES=shift
flat_reference_sdc_missing.case := flat-timing TIMING_REFERENCE_SDC_DIR=$(TIMING_DIR)/cases/absent TIMING_CORNERS=ss TIMING_MODES=shift

flat_missing_spef.expect   := ^snapshot ann_top: FAIL, no parasitics .*absent\.spef
flat_swapped_corner.expect := ^FAIL  liberty +ss +corner needs 0\.63 V 100 C, read ann_pll_ff\.lib
flat_setup_tight.expect    := ^FAIL  setup +func ss +wns -
flat_scan_in_free.expect   := ^FAIL  unconstrained +func +1 open, [0-9]+ bounded, [0-9]+ with no load, first: [^ ]+/SI,
flat_reference_missing.expect := ^FAIL  error +flat_timing +no reference registers in .*absent/
flat_clock_stopped.expect  := ^FAIL  reference +core_clk +no spine register
flat_south_from_mean.expect := ^FAIL  forwarded_(setup|hold) +south in +worst .* against core_clk
flat_scan_en_held.expect   := ^FAIL  scan_enable +shift ss +no setup path, no hold path
clock_slew_tight.expect    := ^FAIL  clock_slew +shift .* over
boundary_skew_slow.expect  := ^FAIL  boundary_skew +u_slice0 (in|out)
pll_drop_over.expect       := ^FAIL  drop +VDDPLL +1[3-9]\.[0-9]+ mV
pll_drop_missing.expect    := ^FAIL  drop +VSSPLL +no .*VSSPLL\.voltage\.csv
worst_paths_missing_spef.expect := ^snapshot ann_slice: FAIL, no parasitics .*absent\.spef
flat_lock_not_held.expect  := ^FAIL  pll_lock +u_pll/lock +held off in shift, [1-9][0-9]* registers or ports reached
flat_reference_sdc_missing.expect := ^FAIL  reference +sdc +no hand-off constraints .*absent/ann_top_shift_ss\.sdc

.PHONY: check-timing-bad-inputs

# $(call timing_bad_case,NAME,TARGET AND SETTINGS,EXPECTED)
define timing_bad_case
.PHONY: timing-bad-$(1)
check-timing-bad-inputs: timing-bad-$(1)
timing-bad-$(1):
	@mkdir -p $(TIMING_DIR)/cases
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(2) TIMING_DIR=$(TIMING_DIR)/cases/$(1) > $(TIMING_DIR)/cases/$(1).log 2>&1; status=$$$$?; \
	if [ $$$$status -eq 0 ]; then echo "$(1): FAIL, the check passed the bad input"; exit 1; fi; \
	if ! grep -Eq '$(3)' $(TIMING_DIR)/cases/$(1).log; then \
	  tail -n 20 $(TIMING_DIR)/cases/$(1).log; echo "$(1): FAIL, no line matching '$(3)'"; exit 1; fi; \
	echo "$(1): PASS, $(word 1,$(2)) fails with:"; grep -E '$(3)' $(TIMING_DIR)/cases/$(1).log | head -n 3
endef

$(foreach name,$(TIMING_BAD_CASES),$(eval $(call timing_bad_case,$(name),$($(name).case),$($(name).expect))))

# Hand-off views: a missing file, a view of the wrong corner in two ways,
# a constraints file of the other mode, no sign-off figures and a core
# clock 10 ps short in the constraints. Flat from the hand-off files: the
# slice's extraction missing, flat timing's figures of another corner,
# without a figure or absent, and a constraints file that sources the
# sign-off helper. Last, a folder with a file that its checksum list
# leaves out.
HANDOFF_BAD_CASES := \
  handoff_missing_spef handoff_slow_as_fast handoff_slice_slow handoff_sdc_swapped handoff_no_signoff handoff_clock_fast \
  handoff_flat_missing_spef handoff_flat_other_corner handoff_flat_unparsed handoff_flat_absent handoff_sdc_helper \
  handoff_unlisted

# Each case reads the flat timing figures of the build, not of its own
# folder, so that only its bad input fails
HANDOFF_ONE       := HANDOFF_MODES=func HANDOFF_CORNERS=ff HANDOFF_MODEL_CORNERS=ff HANDOFF_FLAT=$(HANDOFF_FLAT)
HANDOFF_FLAT_CASE := HANDOFF_MODEL_CORNERS= HANDOFF_FLAT=$(HANDOFF_FLAT)
FLAT_SUMMARIES    := tests/cases/flat_summaries

handoff_missing_spef.case := check-handoff $(HANDOFF_ONE) HANDOFF_DROP=ann_top.spef
handoff_slow_as_fast.case := check-handoff $(HANDOFF_ONE) HANDOFF_EDIT="ann_top_ff.lib ann_top_ss.lib tests/cases/liberty_slow_as_fast.awk"
handoff_slice_slow.case   := check-handoff $(HANDOFF_ONE) HANDOFF_EDIT="ann_slice_ff.lib ann_slice_ss.lib -"
handoff_sdc_swapped.case  := check-handoff HANDOFF_MODES=shift HANDOFF_CORNERS=ss $(HANDOFF_FLAT_CASE) HANDOFF_EDIT="ann_top_shift_ss.sdc ann_top_func_ss.sdc -"
handoff_no_signoff.case   := check-handoff HANDOFF_MODES=func HANDOFF_CORNERS=ss $(HANDOFF_FLAT_CASE) HANDOFF_SIGNOFF=$(TIMING_DIR)/cases/absent.json
handoff_clock_fast.case   := check-handoff HANDOFF_MODES=func HANDOFF_CORNERS=ss $(HANDOFF_FLAT_CASE) HANDOFF_EDIT="ann_top_func_ss.sdc ann_top_func_ss.sdc tests/cases/sdc_core_clock_fast.awk"
handoff_flat_missing_spef.case := check-handoff HANDOFF_MODES=func HANDOFF_CORNERS=ff $(HANDOFF_FLAT_CASE) HANDOFF_DROP=ann_slice.spef
handoff_flat_other_corner.case := check-handoff HANDOFF_MODES=func HANDOFF_CORNERS=ff HANDOFF_MODEL_CORNERS= HANDOFF_FLAT=$(FLAT_SUMMARIES)
handoff_flat_unparsed.case     := check-handoff HANDOFF_MODES=shift HANDOFF_CORNERS=ff HANDOFF_MODEL_CORNERS= HANDOFF_FLAT=$(FLAT_SUMMARIES)
handoff_flat_absent.case       := check-handoff HANDOFF_MODES=func HANDOFF_CORNERS=ss HANDOFF_MODEL_CORNERS= HANDOFF_FLAT=$(FLAT_SUMMARIES)
handoff_sdc_helper.case        := check-handoff HANDOFF_MODES=func HANDOFF_CORNERS=ss $(HANDOFF_FLAT_CASE) HANDOFF_EDIT="ann_top_func_ss.sdc ann_top_func_ss.sdc tests/cases/sdc_sources_helper.awk"
handoff_unlisted.case          := check-handoff HANDOFF_DIR=tests/cases/handoff_unlisted HANDOFF_MODES= HANDOFF_CORNERS= HANDOFF_MODEL_CORNERS=

handoff_missing_spef.expect := ^FAIL  input +ann_top\.spef +missing from
handoff_slow_as_fast.expect := ^FAIL  model +ff +[0-9]+ port checks, largest difference
handoff_slice_slow.expect   := ^FAIL  header +ann_slice_ff\.lib +corner=ss, not ff
handoff_sdc_swapped.expect  := ^FAIL  header +ann_top_shift_ss\.sdc +mode=func, not shift
handoff_no_signoff.expect   := ^FAIL  error +handoff_timing +no sign-off report .*absent\.json
handoff_clock_fast.expect   := ^FAIL  setup +func ss +[0-9.]+ ps, sign-off [0-9.]+ ps, -[0-9.]+ ps apart
handoff_flat_missing_spef.expect := ^FAIL  input +ann_slice\.spef +missing from
handoff_flat_other_corner.expect := ^FAIL  error +handoff_flat +.*ann_top-func-ff/summary\.tsv is of func ss, not func ff
handoff_flat_unparsed.expect     := ^FAIL  error +handoff_flat +no setup figure in .*ann_top-shift-ff/summary\.tsv
handoff_flat_absent.expect       := ^FAIL  error +handoff_flat +no flat timing summary .*ann_top-func-ss/summary\.tsv
handoff_sdc_helper.expect        := ^FAIL  sdc +ann_top_func_ss\.sdc +needs another file in 1 of [0-9]+ lines, first: line 2 runs source
handoff_unlisted.expect          := ^handoff inputs: FAIL, ann_slice\.spef is not in the checksum list

.PHONY: check-handoff-bad-inputs
$(foreach name,$(HANDOFF_BAD_CASES),$(eval $(call timing_bad_case,$(name),$($(name).case),$($(name).expect))))
check-handoff-bad-inputs: $(addprefix timing-bad-,$(HANDOFF_BAD_CASES))
