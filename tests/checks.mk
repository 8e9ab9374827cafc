# ===========================================================================
# checks.mk  Own layout checks of each level and their bad inputs
# ===========================================================================

CHECK_BUILD    ?= build
CHECK_DIR      := $(CHECK_BUILD)/checks
CHECK_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
CHECK_RUN       = FLOW_PLATFORM=$(CHECK_PLATFORM) openroad -exit -no_splash -threads 1

# Designs that the checks read
FLOORPLAN_DEF_ann_slice ?= $(CHECK_BUILD)/ann_slice/floorplan.def
PLACED_DEF_ann_slice    ?= $(CHECK_BUILD)/ann_slice/place.def
PLACED_DEF_ann_top      ?= $(CHECK_BUILD)/ann_top/place.def
ROUTED_DEF_ann_top      ?= $(CHECK_BUILD)/ann_top/route.def
FINAL_DEF_ann_slice     ?= $(CHECK_BUILD)/ann_slice/final.def
FINAL_DEF_ann_top       ?= $(CHECK_BUILD)/ann_top/final.def

# ---------------------------------------------------------------------------
# Runner
# ---------------------------------------------------------------------------

# A run passes only with exit status 0 and its verdict line. Only the item,
# report and verdict lines are shown, or the log's end when the verdict is
# missing. Every check gets the level's final DEF, which only check_vt reads.
# $(call run_check,SCRIPT,LEVEL,DEF,FLOORPLAN DEF,SETTINGS,LOG)
define run_check
	@mkdir -p $(dir $(6))
	@CHECK_LEVEL=$(2) CHECK_DEF=$(3) CHECK_FLOORPLAN_DEF=$(4) CHECK_FINAL_DEF=$(FINAL_DEF_$(2)) $(if $(5),CHECK_SETTINGS=$(5)) \
	  $(CHECK_RUN) tests/checks/$(1).tcl > $(6) 2>&1; status=$$?; \
	if grep -q '^$(1) $(2): ' $(6); then \
	  grep -E '^(PASS|FAIL|INFO)  |^$(1) $(2): ' $(6); \
	else \
	  tail -n 20 $(6); echo "$(1) $(2): FAIL, no verdict, log in $(6)"; status=1; \
	fi; \
	exit $$status
endef

# ---------------------------------------------------------------------------
# Checks of the real design
# ---------------------------------------------------------------------------

.PHONY: check-layout-ann_slice check-layout-ann_top check-vt-ann_slice check-vt-ann_top check-wiring-ann_top

check-layout-ann_slice:
	$(call run_check,check_layout,ann_slice,$(PLACED_DEF_ann_slice),$(FLOORPLAN_DEF_ann_slice),,$(CHECK_DIR)/layout-ann_slice.log)

check-layout-ann_top:
	$(call run_check,check_layout,ann_top,$(PLACED_DEF_ann_top),,,$(CHECK_DIR)/layout-ann_top.log)

check-vt-ann_slice:
	$(call run_check,check_vt,ann_slice,$(PLACED_DEF_ann_slice),,,$(CHECK_DIR)/vt-ann_slice.log)

check-vt-ann_top:
	$(call run_check,check_vt,ann_top,$(PLACED_DEF_ann_top),,,$(CHECK_DIR)/vt-ann_top.log)

# Needs the routed top
check-wiring-ann_top:
	$(call run_check,check_wiring,ann_top,$(ROUTED_DEF_ann_top),,,$(CHECK_DIR)/wiring-ann_top.log)

# ---------------------------------------------------------------------------
# Bad inputs
# ---------------------------------------------------------------------------

# Each case edits a copy of a real input with an awk script of tests/cases/
# and runs one check on it. The case passes when the check fails with the
# expected line, and that line is absent from the same check's run on the
# unedited input. A case gives the check, the level, the input that it
# edits (def, floorplan, final or settings) and the edit. Kind def is the
# placed DEF, and final the final DEF, which only check_vt reads.
BAD_CASES := \
  slice_pin_west slice_pin_layer slice_bank_flip slice_bank_middle slice_chain_cut \
  slice_core_grown slice_utilization_set slice_layers_set slice_slvt \
  top_slice_flip top_slice_raised top_cell_in_ring top_ring_opened top_pin_south \
  top_chain_cut top_chain_end_sync top_slice_scan_swap top_slvt top_slvt_over_cap \
  top_wire_over_pll

slice_pin_west.case          := check_layout ann_slice def       pin_west
slice_pin_layer.case         := check_layout ann_slice def       pin_layer
slice_bank_flip.case         := check_layout ann_slice def       bank_flip
slice_bank_middle.case       := check_layout ann_slice def       bank_middle
slice_chain_cut.case         := check_layout ann_slice def       chain_cut
slice_core_grown.case        := check_layout ann_slice floorplan core_grown
slice_utilization_set.case   := check_layout ann_slice settings  utilization_raised
slice_layers_set.case        := check_layout ann_slice settings  layers_raised
slice_slvt.case              := check_vt     ann_slice final     slvt_swap
top_slice_flip.case          := check_layout ann_top   def       slice_flip
top_slice_raised.case        := check_layout ann_top   def       slice_raised
top_cell_in_ring.case        := check_layout ann_top   def       cell_in_ring
top_ring_opened.case         := check_layout ann_top   def       ring_opened
top_pin_south.case           := check_layout ann_top   def       pin_south
top_chain_cut.case           := check_layout ann_top   def       chain_cut
top_chain_end_sync.case      := check_layout ann_top   def       chain_end_sync
top_slice_scan_swap.case     := check_layout ann_top   def       slice_scan_swap
top_slvt.case                := check_vt     ann_top   final     slvt_swap
top_slvt_over_cap.case       := check_vt     ann_top   final     slvt_over_cap
top_wire_over_pll.case       := check_wiring ann_top   def       wire_over_pll

slice_pin_west.expect        := ^FAIL  pin_side +in_data\[5\] +edge W,
slice_pin_layer.expect       := ^FAIL  pin_side +in_data\[5\] +edge E, layer M5
slice_bank_flip.expect       := ^FAIL  lane_banks +lane [0-9]+ +pins [EW] and [EW], not facing
slice_bank_middle.expect     := ^FAIL  bank_row +.* middle,
slice_chain_cut.expect       := ^FAIL  scan_chain +scan_in\[[0-9]\] .* broken after
slice_core_grown.expect      := ^FAIL  utilization +[0-9]
slice_utilization_set.expect := ^FAIL  utilization_set +flow setting
slice_layers_set.expect      := ^FAIL  routing_layers +flow setting signal_layers
slice_slvt.expect            := ^FAIL  slvt_share_final +[0-9]+ cells
top_slice_flip.expect        := ^FAIL  slice_place +u_slice1 +R0 at
top_slice_raised.expect      := ^FAIL  slice_channel +west,
top_cell_in_ring.expect      := ^FAIL  keepout_cells +keep-out
top_ring_opened.expect       := ^FAIL  keepout_blockage +M3 +[1-9]
top_pin_south.expect         := ^FAIL  pin_side +north_valid +edge S, N expected
top_chain_cut.expect         := ^FAIL  scan_chain +scan_in\[4[0-9]\] .* broken after
top_chain_end_sync.expect    := ^FAIL  scan_chain +scan_in\[4[0-9]\] .* ends on synchronizer stage
top_slice_scan_swap.expect   := ^FAIL  slice_scan +u_slice0,
top_slvt.expect              := ^FAIL  slvt_share_final +[0-9]+ cells
top_slvt_over_cap.expect     := ^FAIL  slvt_share_final +[0-9]+ cells: .*  2[56]\.[0-9]%, at most 25%
top_wire_over_pll.expect     := ^FAIL  keepout_wiring +M3 .*pclk

# Source of each kind of edited input, by level
case_source = $(if $(filter settings,$(2)),flow/$(1)/config.tcl,$(if $(filter floorplan,$(2)),$(FLOORPLAN_DEF_$(1)),$(if $(filter final,$(2)),$(FINAL_DEF_$(1)),$(PLACED_DEF_$(1)))))

# Edited copy of a case's input
case_input = $(CHECK_DIR)/cases/$(1).$(if $(filter settings,$(2)),tcl,def)

# $(call bad_case,NAME,CHECK,LEVEL,KIND,EDIT,EXPECTED)
define bad_case
.PHONY: check-bad-$(1)
check-bad-inputs: check-bad-$(1)
check-bad-$(1): $(CHECK_DIR)/real/$(2)-$(3).log
	@mkdir -p $(CHECK_DIR)/cases
	@awk -f tests/cases/$(5).awk $(call case_source,$(3),$(4)) $(call case_source,$(3),$(4)) > $(call case_input,$(1),$(4))
	@if cmp -s $(call case_source,$(3),$(4)) $(call case_input,$(1),$(4)); then echo "$(1): FAIL, the edit changed nothing"; exit 1; fi
	@CHECK_LEVEL=$(3) \
	  CHECK_DEF=$(if $(filter def,$(4)),$(call case_input,$(1),$(4)),$(PLACED_DEF_$(3))) \
	  CHECK_FLOORPLAN_DEF=$(if $(filter floorplan,$(4)),$(call case_input,$(1),$(4)),$(FLOORPLAN_DEF_$(3))) \
	  CHECK_FINAL_DEF=$(if $(filter final,$(4)),$(call case_input,$(1),$(4)),$(FINAL_DEF_$(3))) \
	  $(if $(filter settings,$(4)),CHECK_SETTINGS=$(call case_input,$(1),$(4))) \
	  $(CHECK_RUN) tests/checks/$(2).tcl > $(CHECK_DIR)/cases/$(1).log 2>&1; status=$$$$?; \
	if [ $$$$status -eq 0 ]; then echo "$(1): FAIL, $(2) passed the bad input"; exit 1; fi; \
	if ! grep -Eq '$(6)' $(CHECK_DIR)/cases/$(1).log; then echo "$(1): FAIL, no line matching '$(6)' in $(CHECK_DIR)/cases/$(1).log"; exit 1; fi; \
	if grep -Eq '$(6)' $(CHECK_DIR)/real/$(2)-$(3).log; then echo "$(1): FAIL, the real input has a line matching '$(6)' too"; exit 1; fi; \
	echo "$(1): PASS, $(2) $(3) exits $$$$status with:"; grep -E '$(6)' $(CHECK_DIR)/cases/$(1).log | head -n 3
endef

# Runs of each check on the unedited inputs, whatever their verdict
define real_run
$(CHECK_DIR)/real/$(1)-$(2).log: FORCE_CHECKS
	@mkdir -p $(CHECK_DIR)/real
	@CHECK_LEVEL=$(2) CHECK_DEF=$(PLACED_DEF_$(2)) CHECK_FLOORPLAN_DEF=$(FLOORPLAN_DEF_$(2)) CHECK_FINAL_DEF=$(FINAL_DEF_$(2)) \
	  $(CHECK_RUN) tests/checks/$(1).tcl > $$@ 2>&1; \
	grep -q '^$(1) $(2): ' $$@ || { tail -n 20 $$@; echo "$(1) $(2): no verdict on the real input"; exit 1; }
endef

.PHONY: check-bad-inputs FORCE_CHECKS
FORCE_CHECKS:

$(foreach name,$(BAD_CASES),$(eval $(call bad_case,$(name),$(word 1,$($(name).case)),$(word 2,$($(name).case)),$(word 3,$($(name).case)),$(word 4,$($(name).case)),$($(name).expect))))
$(foreach pair,check_layout-ann_slice check_layout-ann_top check_vt-ann_slice check_vt-ann_top check_wiring-ann_top,$(eval $(call real_run,$(word 1,$(subst -, ,$(pair))),$(word 2,$(subst -, ,$(pair))))))
