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

# The ECO edits the frozen top's final layout and has no earlier stage. A
# Verilog netlist of a layout can be given here instead, and is then read
# on the top's LEFs.
EQCHECK_DB_ann_top_eco ?= build/ann_top_eco/final.odb

eqcheck_last_db = $(firstword $(foreach stage,$(EQCHECK_STAGES),$(if $(wildcard build/$(1)/$(stage).stamp),build/$(1)/$(stage).odb)))

# Ports that exist in the layout only
EQCHECK_REMOVED_PORTS := scan_out

# The ECO'd top is the top's design on the patched RTL, so it takes the
# top's settings, macro views and job
EQCHECK_LEVEL_ann_top_eco := ann_top
eqcheck_level = $(or $(EQCHECK_LEVEL_$(1)),$(1))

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

EQCHECK_LIBS = $(EQCHECK_CELL_LIBS) $(EQCHECK_MACRO_LIBS_$(call eqcheck_level,$*))

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

# Each run writes the netlist of the database with the scan outputs
# removed, synthesizes the RTL again with its inner stages as hints (its
# netlist matches the flow's byte for byte while the RTL is unchanged),
# writes the reference from the RTL and proves the two equal. Only exit 0
# passes, so an undecided proof fails.
EQCHECK_TARGETS := $(addprefix eqcheck-,$(LEVELS) ann_top_eco)

.PHONY: eqcheck $(EQCHECK_TARGETS)

eqcheck: $(addprefix eqcheck-,$(LEVELS))

eqcheck-ann_top_eco: eco-source

$(EQCHECK_TARGETS): eqcheck-%:
	@database=$(EQCHECK_DB_$*); \
	if [ -z "$$database" ] || [ ! -f "$$database" ]; then \
	  echo "$* eqcheck: FAILED, no database '$$database' (stages $(EQCHECK_STAGES) in build/$*)"; exit 1; \
	fi; \
	for file in $(EQCHECK_LIBS) tools/eqcheck/$(call eqcheck_level,$*).yaml; do \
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
	  EQCHECK_LEVEL=$(call eqcheck_level,$*) FLOW_PLATFORM=$(FLOW_PLATFORM) \
	  $(LAYOUT) -exit -no_splash -threads $(EQCHECK_THREADS) tools/eqcheck/netlist.tcl \
	  > $(EQCHECK_WORK)/netlist.log 2>&1 \
	  || { tail -n 20 $(EQCHECK_WORK)/netlist.log; echo "$* eqcheck: FAILED, no netlist"; exit 1; }

# Hints
	@FLOW_LEVEL=$(call eqcheck_level,$*) FLOW_STAGE=synth FLOW_BUILD=$(EQCHECK_WORK)/synth \
	  FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_THREADS=$(EQCHECK_THREADS) \
	  FLOW_RTL="$(RTL_$*)" FLOW_SDC=$(SDC_$*) EQCHECK_STAGES=$(EQCHECK_WORK)/in/stages \
	  $(SYNTHESIS) tools/eqcheck/stages.tcl > $(EQCHECK_WORK)/stages.log 2>&1 \
	  || { tail -n 20 $(EQCHECK_WORK)/stages.log; echo "$* eqcheck: FAILED, no hints"; exit 1; }
# The ECO'd layout was edited, not synthesized, so it is not compared
	@if [ -n "$(filter $*,$(LEVELS))" ]; then \
	  cmp -s $(EQCHECK_WORK)/synth/synth.v build/$*/synth.v \
	  || echo "$* eqcheck: note, the RTL no longer synthesizes to build/$*/synth.v, so the layout may be out of date"; \
	fi

# Reference
	@$(SYNTHESIS) ref --top $(call eqcheck_level,$*) $(addprefix --lib ,$(EQCHECK_LIBS)) \
	  $(addprefix --remove-port ,$(EQCHECK_REMOVED_PORTS)) \
	  --findings $(EQCHECK_WORK)/in/ref.findings -o $(EQCHECK_WORK)/in/ref.v $(RTL_$*) \
	  > $(EQCHECK_WORK)/reference.log 2>&1 \
	  || { tail -n 20 $(EQCHECK_WORK)/reference.log; echo "$* eqcheck: FAILED, no reference"; exit 1; }

# Proof
	@sed -e "s#@LIBERTY@#$$(realpath $(EQCHECK_LIBS) | sed "s/.*/'&'/" | paste -sd, -)#" \
	  -e "s#@THREADS@#$(EQCHECK_THREADS)#" -e "s#@BUDGET@#$(EQCHECK_BUDGET)#" \
	  tools/eqcheck/$(call eqcheck_level,$*).yaml > $(EQCHECK_WORK)/job.yaml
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

# ---------------------------------------------------------------------------
# Release 1.2 change in functional mode
# ---------------------------------------------------------------------------

# The ECO'd top's netlist against release 1.1's, both as the final stage
# writes them, with test_mode and scan_en held at 0
EQCHECK_FROZEN_NETLIST ?= build/ann_top/final.v
EQCHECK_ECO_NETLIST    ?= build/ann_top_eco/final.v

EQCHECK_ECO_LIBS = $(EQCHECK_CELL_LIBS) $(EQCHECK_MACRO_LIBS_ann_top)
EQCHECK_ECO_CASE := tests/cases/reset_event_or.awk

# $(call eqcheck_eco_run,WORK,EDIT) copies both netlists below WORK, the
# ECO's through the command EDIT, runs the proof there and leaves its exit
# status in WORK/status
define eqcheck_eco_run
	@for file in $(EQCHECK_FROZEN_NETLIST) $(EQCHECK_ECO_NETLIST) $(EQCHECK_ECO_LIBS) tools/eqcheck/eco_functional.yaml; do \
	  [ -f $$file ] || { echo "$@: FAILED, $$file is missing"; exit 1; }; \
	done; \
	[ $(words $(EQCHECK_CELL_LIBS)) -eq 15 ] || { echo "$@: FAILED, cell libraries missing in $(EQCHECK_LIB_DIR)"; exit 1; }
	@echo "$@: $(EQCHECK_ECO_NETLIST) against $(EQCHECK_FROZEN_NETLIST), work in $(1)"
	@rm -rf $(1)
	@mkdir -p $(1)/in
	@date +%s > $(1)/start
	@cp $(EQCHECK_FROZEN_NETLIST) $(1)/in/frozen.v
	@$(2) < $(EQCHECK_ECO_NETLIST) > $(1)/in/eco.v \
	  || { echo "$@: FAILED, the ECO netlist could not be copied with '$(2)'"; exit 1; }
	@sed -e "s#@LIBERTY@#$$(realpath $(EQCHECK_ECO_LIBS) | sed "s/.*/'&'/" | paste -sd, -)#" \
	  -e "s#@THREADS@#$(EQCHECK_THREADS)#" -e "s#@BUDGET@#$(EQCHECK_BUDGET)#" \
	  tools/eqcheck/eco_functional.yaml > $(1)/job.yaml
	@cd $(1) && timeout $$(( $(EQCHECK_BUDGET) + 300 )) \
	  $(EQCHECK) --config job.yaml > run.log 2>&1; \
	echo $$? > status; \
	echo $$(( $$(date +%s) - $$(cat start) )) > elapsed
endef

.PHONY: eqcheck-eco-functional eqcheck-eco-functional-case

eqcheck-eco-functional:
	$(call eqcheck_eco_run,$(EQCHECK_ROOT)/eco_functional,cat)
	@cd $(EQCHECK_ROOT)/eco_functional; \
	grep -v 'search is at work' run.log | tail -n 12; \
	if [ $$(cat status) -eq 0 ]; then \
	  echo "$@: EQUIVALENT in $$(cat elapsed) s"; \
	else \
	  echo "$@: FAILED with exit $$(cat status) in $$(cat elapsed) s, report in $$PWD/report.json"; \
	  exit 1; \
	fi

# The same proof on the ECO netlist with the core reset event's AND gate
# made an OR. It passes only on a difference with its counterexample, so
# that a crash or a proof left undecided is no pass.
eqcheck-eco-functional-case: $(EQCHECK_ECO_CASE)
	$(call eqcheck_eco_run,$(EQCHECK_ROOT)/eco_functional_case,awk -f $(EQCHECK_ECO_CASE))
	@cd $(EQCHECK_ROOT)/eco_functional_case; \
	status=$$(cat status); \
	grep -E 'Found difference for|suspect:|Verdict:' run.log | sed 's/^.*\[eqcheck\] /  /'; \
	if [ $$status -eq 1 ] && grep -q 'Verdict: NOT-EQUIVALENT' run.log \
	   && python3 $(CURDIR)/tools/eqcheck/witness.py report.json; then \
	  echo "$@: PASS, the edited netlist differs, in $$(cat elapsed) s"; \
	else \
	  echo "$@: FAILED, exit $$status without a counterexample in $$(cat elapsed) s, report in $$PWD/report.json"; \
	  exit 1; \
	fi

# Names that the rest of the project uses
.PHONY: equivalence-ann_slice equivalence-ann_top equivalence-ann_top_eco
.PHONY: equivalence-eco-functional equivalence-eco-functional-case
equivalence-ann_slice: eqcheck-ann_slice
equivalence-ann_top: eqcheck-ann_top
equivalence-ann_top_eco: eqcheck-ann_top_eco
equivalence-eco-functional: eqcheck-eco-functional
equivalence-eco-functional-case: eqcheck-eco-functional-case
