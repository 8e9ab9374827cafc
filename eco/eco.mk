# ===========================================================================
# eco.mk  Release 1.2 change on the routed top
# ===========================================================================

# The frozen design of release 1.1 is built from rtl/, tb/ and the flow as
# they stand. The change is a set of patches that make applies to a copy of
# rtl/ and tb/ under build/, and a stage that edits the frozen top's final
# layout.

ECO_BUILD   := $(FLOW_BUILD)/ann_top_eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/bench.patch eco/unit_checks.patch eco/scan.patch)

# ---------------------------------------------------------------------------
# Patched RTL and testbench
# ---------------------------------------------------------------------------

ECO_COPIED := $(sort $(wildcard rtl/*.sv tb/*.sv))

.PHONY: eco-source
eco-source:
	@mkdir -p $(ECO_BUILD)
	@stamp=$(ECO_BUILD)/source.stamp; \
	hash=$$( cat $(ECO_COPIED) $(ECO_PATCHES) | sha256sum | cut -c1-32 ); \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$hash" ]; then \
	  echo "ann_top_eco source: up to date"; \
	else \
	  rm -f $$stamp; rm -rf $(ECO_SRC); mkdir -p $(ECO_SRC); \
	  cp -r rtl tb $(ECO_SRC)/; \
	  for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch \
	      || { echo "ann_top_eco source: $$patch does not apply"; exit 1; }; \
	  done; \
	  echo "ann_top_eco source: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"; \
	  echo $$hash > $$stamp; \
	fi

# The top's RTL list, taken from the patched copy
RTL_ann_top_eco = $(addprefix $(ECO_SRC)/,$(RTL_ann_top))
SDC_ann_top_eco = $(SDC_ann_top)

# ---------------------------------------------------------------------------
# Synthesis of the patched RTL
# ---------------------------------------------------------------------------

# The same script and settings as the frozen top's synthesis. Its netlist
# is the reference of the change and of the equivalence checks, and the
# layout is not built from it.
.PHONY: synth-ann_top_eco
synth-ann_top_eco: eco-source abstract-ann_slice
	$(call run_stage,ann_top_eco,synth,$(ECO_BUILD)/source.stamp $(SDC_ann_top) tools/synth.tcl flow/ann_top/config.tcl $(SYNTH_VIEWS_ann_top),FLOW_LEVEL=ann_top $(SYNTHESIS) tools/synth.tcl)

# ---------------------------------------------------------------------------
# ECO stage on the frozen top's final layout
# ---------------------------------------------------------------------------

# The edit adds the patched synthesis's new OR2 in fill sites beside the
# gates it drives, and reconnects the loads of lock. A scratch session
# routes the three changed nets with every other wire held, and their
# wires are spliced into the edited DEF, which the last step fills and
# saves. Nothing else is repaired: the lock path is bounded at 10 ns, and
# test_mode is held constant by both modes.
ECO_SCRIPTS := flow/ann_top/eco_edit.tcl flow/ann_top/eco_route.tcl flow/ann_top/eco_splice.py flow/ann_top/eco_finish.tcl
ECO_START   := $(FLOW_BUILD)/ann_top/final.odb

.PHONY: eco-ann_top gds-ann_top_eco extract-ann_top_eco
eco-ann_top: final-ann_top
	$(call run_stage,ann_top_eco,final,$(FLOW_BUILD)/ann_top/final.stamp $(call FLOW_COMMON,ann_top) $(TOP_VIEWS) $(ECO_SCRIPTS),\
	  export FLOW_LEVEL=ann_top FLOW_ECO_START=$(ECO_START) && \
	  rm -f $(ECO_BUILD)/reports/eco.rpt && \
	  $(LAYOUT_RUN) flow/ann_top/eco_edit.tcl && \
	  $(LAYOUT_RUN) flow/ann_top/eco_route.tcl && \
	  python3 flow/ann_top/eco_splice.py $(ECO_BUILD)/eco_edit.def $(ECO_BUILD)/eco_route.def $(ECO_BUILD)/eco_nets.txt $(ECO_BUILD)/eco_spliced.def && \
	  $(LAYOUT_RUN) flow/ann_top/eco_finish.tcl)

gds-ann_top_eco: eco-ann_top gds-ann_slice
	$(call run_stage,ann_top_eco,gds,$(ECO_BUILD)/final.stamp $(TOP_LEFS) $(TOP_CELL_GDS) flow/ann_top/stream_gds.py,$(STREAM) \
	  -rd def_file=$(ECO_BUILD)/final.def -rd gds_file=$(ECO_BUILD)/final.gds \
	  -rd lef_files=$(subst $(space),$(comma),$(strip $(TOP_LEFS))) \
	  -rd cell_gds=$(subst $(space),$(comma),$(strip $(TOP_CELL_GDS))) \
	  -rd black_box=ann_pll -r flow/ann_top/stream_gds.py)

extract-ann_top_eco: eco-ann_top
	$(call run_stage,ann_top_eco,extract,$(ECO_BUILD)/final.stamp flow/ann_top/config.tcl flow/common/extract.tcl,FLOW_LEVEL=ann_top $(VIEWER) -exit -no_splash flow/common/extract.tcl)

# ---------------------------------------------------------------------------
# Four-state check of the patched RTL
# ---------------------------------------------------------------------------

.PHONY: sim-xcheck-eco
sim-xcheck-eco: eco-source
	$(MAKE) --no-print-directory sim-xcheck SIM_DIR=$(SIM_DIR)/eco_xcheck SIM_RTL="$(addprefix $(ECO_SRC)/,$(SIM_RTL))"

# The hand-off views of the shipped top are written from the ECO's folder
views-ann_top_eco: eco-ann_top gds-ann_top_eco extract-ann_top_eco
