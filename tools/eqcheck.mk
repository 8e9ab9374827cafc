# ===========================================================================
# eqcheck.mk  Equivalence of each level's last netlist to its RTL
# ===========================================================================

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

EQCHECK         := eqcheck
EQCHECK_THREADS ?= 4
EQCHECK_BUDGET  ?= 600

# The checker refuses paths through a symbolic link, and build/ is one
EQCHECK_ROOT = $(shell realpath -m build)/eqcheck
EQCHECK_WORK = $(EQCHECK_ROOT)/$*

# Database of the last stage that the flow finished, the latest first.
# Set EQCHECK_DB_LEVEL to check another database.
EQCHECK_STAGES := final route cts place

EQCHECK_DB_ann_slice ?= $(call eqcheck_last_db,ann_slice)
EQCHECK_DB_ann_top   ?= $(call eqcheck_last_db,ann_top)

eqcheck_last_db = $(firstword $(foreach stage,$(EQCHECK_STAGES),$(if $(wildcard build/$(1)/$(stage).stamp),build/$(1)/$(stage).odb)))

# Ports that exist in the layout only
EQCHECK_REMOVED_PORTS := scan_out

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# Cells of every flavour at one corner, since only their function counts
EQCHECK_LIB_DIR   = $(FLOW_PLATFORM)/lib/NLDM
EQCHECK_CELL_LIBS = $(foreach flavor,R L SL,$(foreach family,INVBUF SIMPLE AO OA SEQ, \
    $(firstword $(sort $(wildcard $(EQCHECK_LIB_DIR)/asap7sc7p5t_$(family)_$(flavor)VT_SS_nldm_2*.lib*)))))

EQCHECK_MACRO_LIBS_ann_slice = $(EQCHECK_LIB_DIR)/fakeram_256x128.lib \
                               $(EQCHECK_LIB_DIR)/fakeram7_64x256.lib
EQCHECK_MACRO_LIBS_ann_top   = build/ann_slice/views/ann_slice_ss.lib \
                               views/ann_pll_ss.lib

EQCHECK_LIBS = $(EQCHECK_CELL_LIBS) $(EQCHECK_MACRO_LIBS_$*)

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

# Each run writes the netlist of the database with the scan outputs
# removed, synthesizes the RTL again with its inner stages as hints (its
# netlist matches the flow's byte for byte while the RTL is unchanged),
# writes the reference from the RTL and proves the two equal. Only exit 0
# passes, so an undecided proof fails.
EQCHECK_TARGETS := $(addprefix eqcheck-,$(LEVELS))

.PHONY: eqcheck $(EQCHECK_TARGETS)

eqcheck: $(EQCHECK_TARGETS)

$(EQCHECK_TARGETS): eqcheck-%:
	@database=$(EQCHECK_DB_$*); \
	if [ -z "$$database" ] || [ ! -f "$$database" ]; then \
	  echo "$* eqcheck: FAILED, no database '$$database' (stages $(EQCHECK_STAGES) in build/$*)"; exit 1; \
	fi; \
	for file in $(EQCHECK_LIBS) tools/eqcheck/$*.yaml; do \
	  [ -f $$file ] || { echo "$* eqcheck: FAILED, $$file is missing"; exit 1; }; \
	done; \
	[ $(words $(EQCHECK_CELL_LIBS)) -eq 15 ] || { echo "$* eqcheck: FAILED, cell libraries missing in $(EQCHECK_LIB_DIR)"; exit 1; }
	@echo "$* eqcheck: $(EQCHECK_DB_$*) against the RTL, work in $(EQCHECK_WORK)"
	@rm -rf $(EQCHECK_WORK)
	@mkdir -p $(EQCHECK_WORK)/in $(EQCHECK_WORK)/synth
	@date +%s > $(EQCHECK_WORK)/start

# Netlist
	@EQCHECK_DB=$(EQCHECK_DB_$*) EQCHECK_NETLIST=$(EQCHECK_WORK)/in/net.v \
	  EQCHECK_REMOVED_PORTS="$(EQCHECK_REMOVED_PORTS)" \
	  $(LAYOUT) -exit -no_splash -threads $(EQCHECK_THREADS) tools/eqcheck/netlist.tcl \
	  > $(EQCHECK_WORK)/netlist.log 2>&1 \
	  || { tail -n 20 $(EQCHECK_WORK)/netlist.log; echo "$* eqcheck: FAILED, no netlist"; exit 1; }

# Hints
	@FLOW_LEVEL=$* FLOW_STAGE=synth FLOW_BUILD=$(EQCHECK_WORK)/synth \
	  FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_THREADS=$(EQCHECK_THREADS) \
	  FLOW_RTL="$(RTL_$*)" FLOW_SDC=$(SDC_$*) EQCHECK_STAGES=$(EQCHECK_WORK)/in/stages \
	  $(SYNTHESIS) tools/eqcheck/stages.tcl > $(EQCHECK_WORK)/stages.log 2>&1 \
	  || { tail -n 20 $(EQCHECK_WORK)/stages.log; echo "$* eqcheck: FAILED, no hints"; exit 1; }
	@cmp -s $(EQCHECK_WORK)/synth/synth.v build/$*/synth.v \
	  || echo "$* eqcheck: note, the RTL no longer synthesizes to build/$*/synth.v, so the layout may be out of date"

# Reference
	@$(SYNTHESIS) ref --top $* $(addprefix --lib ,$(EQCHECK_LIBS)) \
	  $(addprefix --remove-port ,$(EQCHECK_REMOVED_PORTS)) \
	  --findings $(EQCHECK_WORK)/in/ref.findings -o $(EQCHECK_WORK)/in/ref.v $(RTL_$*) \
	  > $(EQCHECK_WORK)/reference.log 2>&1 \
	  || { tail -n 20 $(EQCHECK_WORK)/reference.log; echo "$* eqcheck: FAILED, no reference"; exit 1; }

# Proof
	@sed -e "s#@LIBERTY@#$$(realpath $(EQCHECK_LIBS) | sed "s/.*/'&'/" | paste -sd, -)#" \
	  -e "s#@THREADS@#$(EQCHECK_THREADS)#" -e "s#@BUDGET@#$(EQCHECK_BUDGET)#" \
	  tools/eqcheck/$*.yaml > $(EQCHECK_WORK)/job.yaml
	@cd $(EQCHECK_WORK) && timeout $$(( $(EQCHECK_BUDGET) + 300 )) \
	  $(EQCHECK) --config job.yaml > run.log 2>&1; \
	status=$$?; \
	elapsed=$$(( $$(date +%s) - $$(cat start) )); \
	grep -v 'search is at work' run.log | tail -n 12; \
	if [ $$status -eq 0 ]; then \
	  echo "$* eqcheck: EQUIVALENT in $$elapsed s"; \
	else \
	  echo "$* eqcheck: FAILED with exit $$status in $$elapsed s, report in $(EQCHECK_WORK)/report.json"; \
	  exit 1; \
	fi

# Names that the rest of the project uses
.PHONY: equivalence-ann_slice equivalence-ann_top
equivalence-ann_slice: eqcheck-ann_slice
equivalence-ann_top: eqcheck-ann_top
