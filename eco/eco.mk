# ===========================================================================
# eco.mk  Release 1.2 change on the routed top
# ===========================================================================

# The frozen design of release 1.1 is built from rtl/, tb/ and the flow as
# they stand. The change is a set of patches that make applies to a copy of
# rtl/ and tb/ under build/, and a stage that edits the frozen top's final
# layout.

ECO_BUILD   := $(FLOW_BUILD)/ann_top_eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/bench.patch eco/scan.patch)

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
