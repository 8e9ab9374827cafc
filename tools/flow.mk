# ===========================================================================
# flow.mk  Synthesis and layout targets of each level
# ===========================================================================

# ---------------------------------------------------------------------------
# Tools and settings
# ---------------------------------------------------------------------------

FLOW_THREADS  ?= 8
FLOW_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
FLOW_BUILD    := build

SYNTHESIS := gatesyn
LAYOUT    := laypnr
VIEWER    := openroad

# Options of the layout tool that OpenROAD's commands lack
FLOW_HOOKS := tools/hooks.tcl

# RTL of each level: the package, then every file that the top module's
# hierarchy reaches. Files hold one module each and are named after it.
RTL_PACKAGE := rtl/ann_pkg.sv

define rtl_tree
todo="$(1)"; seen=" "; \
while [ -n "$$todo" ]; do \
  set -- $$todo; name=$$1; shift; todo="$$*"; \
  case "$$seen" in *" $$name "*) continue ;; esac; \
  [ -f rtl/$$name.sv ] || continue; \
  seen="$$seen$$name "; \
  todo="$$todo $$(grep -oE '^[[:space:]]*ann_[a-z0-9_]+' rtl/$$name.sv | tr -d ' \t' | sort -u)"; \
done; \
for name in $$seen; do echo rtl/$$name.sv; done | grep -vx '$(RTL_PACKAGE)' | sort
endef

RTL_ann_slice := $(RTL_PACKAGE) $(shell $(call rtl_tree,ann_slice))
RTL_ann_top   := $(RTL_PACKAGE) $(shell $(call rtl_tree,ann_top))

# Stages that the views and the picture of each level are taken from
ABSTRACT_SOURCE_ann_slice ?= final
ABSTRACT_SOURCE_ann_top   ?= place
PICTURE_STAGE_ann_slice   ?= route
PICTURE_STAGE_ann_top     ?= place

# A level whose views come from a routed stage
abstract_routed = $(filter-out place,$(ABSTRACT_SOURCE_$(1)))

# Functional constraints, which synthesis and layout read
SDC_ann_slice := constraints/ann_slice.sdc
SDC_ann_top   := constraints/ann_top.sdc

# Scripts that every layout stage reads
FLOW_COMMON = flow/common/read.tcl flow/common/util.tcl flow/common/extract.tcl flow/$(1)/config.tcl $(SDC_$(1)) $(FLOW_HOOKS)

# ---------------------------------------------------------------------------
# Stage runner
# ---------------------------------------------------------------------------

# A stage runs again only when the content of its inputs, the previous
# stage's stamp or its own command line changes. Dates are not looked at,
# because several engineers share the checkout and its build folder.
# $(call run_stage,LEVEL,STAGE,INPUTS,COMMAND)
define run_stage
	@mkdir -p $(FLOW_BUILD)/$(1)/logs $(FLOW_BUILD)/$(1)/reports
	@stamp=$(FLOW_BUILD)/$(1)/$(2).stamp; \
	hash=$$( { cat $(3); echo '$(4)'; } | sha256sum | cut -c1-32 ); \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$hash" ]; then \
	  echo "$(1) $(2): up to date"; \
	else \
	  rm -f $$stamp; \
	  echo "$(1) $(2): running, log in $(FLOW_BUILD)/$(1)/logs/$(2).log"; \
	  start=$$(date +%s); \
	  if ( export FLOW_LEVEL=$(1) FLOW_STAGE=$(2) FLOW_BUILD=$(FLOW_BUILD)/$(1) \
	       FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_THREADS=$(FLOW_THREADS) \
	       FLOW_RTL="$(RTL_$(1))" FLOW_SDC=$(SDC_$(1)) FLOW_HOOKS=$(FLOW_HOOKS) \
	       FLOW_EXTRACTOR="$(VIEWER) -exit -no_splash"; \
	       $(4) ) > $(FLOW_BUILD)/$(1)/logs/$(2).log 2>&1; then \
	    echo "$(1) $(2): done in $$(( $$(date +%s) - start )) s"; \
	    echo $$hash > $$stamp; \
	  else \
	    tail -n 40 $(FLOW_BUILD)/$(1)/logs/$(2).log; \
	    echo "$(1) $(2): FAILED"; \
	    exit 1; \
	  fi; \
	fi
endef

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

LAYOUT_RUN = $(LAYOUT) -exit -no_splash -threads $(FLOW_THREADS)

# Stages that a level's own make include gives in place of these rules
OWN_STAGES_ann_top := pdn place cts route final picture

# $(call level_rules,LEVEL)
define level_rules
.PHONY: synth-$(1) units-$(1) floorplan-$(1) pdn-$(1) place-$(1) cts-$(1) route-$(1) final-$(1) extract-$(1) abstract-$(1) picture-$(1)

synth-$(1):
	$$(call run_stage,$(1),synth,$$(RTL_$(1)) $$(SDC_$(1)) tools/synth.tcl flow/$(1)/config.tcl $$(SYNTH_VIEWS_$(1)),$$(SYNTHESIS) tools/synth.tcl)

# Synthesis that keeps every module, for the cells of each unit. It reads
# the same views as the level's own synthesis.
units-$(1): synth-$(1)
	$$(call run_stage,$(1),units,$$(RTL_$(1)) $$(SDC_$(1)) tools/synth_units.tcl flow/$(1)/config.tcl,$$(SYNTHESIS) tools/synth_units.tcl)

floorplan-$(1): synth-$(1)
	$$(call run_stage,$(1),floorplan,$$(FLOW_BUILD)/$(1)/synth.stamp $$(call FLOW_COMMON,$(1)) flow/common/floorplan.tcl flow/common/scan_swap.tcl flow/$(1)/floorplan.tcl,$$(LAYOUT_RUN) flow/common/floorplan.tcl)

ifeq ($$(filter pdn,$$(OWN_STAGES_$(1))),)
pdn-$(1): floorplan-$(1)
	$$(call run_stage,$(1),pdn,$$(FLOW_BUILD)/$(1)/floorplan.stamp $$(call FLOW_COMMON,$(1)) flow/common/pdn.tcl,$$(LAYOUT_RUN) flow/common/pdn.tcl)
endif

ifeq ($$(filter place,$$(OWN_STAGES_$(1))),)
place-$(1): pdn-$(1)
	$$(call run_stage,$(1),place,$$(FLOW_BUILD)/$(1)/pdn.stamp $$(call FLOW_COMMON,$(1)) flow/common/place.tcl flow/common/scan_stitch.tcl,$$(LAYOUT_RUN) flow/common/place.tcl)
endif

ifeq ($$(filter cts,$$(OWN_STAGES_$(1))),)
cts-$(1): place-$(1)
	$$(call run_stage,$(1),cts,$$(FLOW_BUILD)/$(1)/place.stamp $$(call FLOW_COMMON,$(1)) flow/common/cts.tcl flow/common/scan_stitch.tcl,$$(LAYOUT_RUN) flow/common/cts.tcl)
endif

ifeq ($$(filter route,$$(OWN_STAGES_$(1))),)
route-$(1): cts-$(1)
	$$(call run_stage,$(1),route,$$(FLOW_BUILD)/$(1)/cts.stamp $$(call FLOW_COMMON,$(1)) flow/common/route.tcl,$$(LAYOUT_RUN) flow/common/route.tcl)
endif

ifeq ($$(filter final,$$(OWN_STAGES_$(1))),)
final-$(1): route-$(1)
	$$(call run_stage,$(1),final,$$(FLOW_BUILD)/$(1)/route.stamp $$(call FLOW_COMMON,$(1)) flow/common/final.tcl,$$(LAYOUT_RUN) flow/common/final.tcl)
endif

# Abstract and timing views for the level above, from the final database
# and its extraction (or the placed one, ABSTRACT_SOURCE_LEVEL=place, as
# soon as it exists). A routed level also gets the netlist without fill
# and the SDC of each mode and corner.
abstract-$(1): $$(ABSTRACT_SOURCE_$(1))-$(1) $$(if $$(call abstract_routed,$(1)),extract-$(1))
	$$(call run_stage,$(1),abstract,$$(FLOW_BUILD)/$(1)/$$(ABSTRACT_SOURCE_$(1)).stamp $$(if $$(call abstract_routed,$(1)),$$(FLOW_BUILD)/$(1)/extract.stamp) $$(call FLOW_COMMON,$(1)) flow/common/abstract.tcl,$$(if $$(call abstract_routed,$(1)),rm -rf $$(FLOW_BUILD)/$(1)/views &&) $$(foreach corner,ss tt ff,FLOW_VIEW_SOURCE=$$(ABSTRACT_SOURCE_$(1)) FLOW_VIEW_CORNER=$$(corner) $$(LAYOUT_RUN) flow/common/abstract.tcl &&) $$(if $$(call abstract_routed,$(1)),$$(foreach mode,func shift,$$(foreach corner,ss tt ff,FLOW_VIEW_SOURCE=$$(ABSTRACT_SOURCE_$(1)) FLOW_VIEW_MODE=$$(mode) FLOW_VIEW_CORNER=$$(corner) $$(VIEWER) -exit -no_splash flow/common/abstract.tcl &&))) true)

# Parasitics of the filled level from the kit's extraction rules, which
# the hand-off views and flat timing read
extract-$(1): final-$(1)
	$$(call run_stage,$(1),extract,$$(FLOW_BUILD)/$(1)/final.stamp flow/$(1)/config.tcl flow/common/extract.tcl,$$(VIEWER) -exit -no_splash flow/common/extract.tcl)

# Layout picture of the level's last stage
ifeq ($$(filter picture,$$(OWN_STAGES_$(1))),)
picture-$(1): $$(PICTURE_STAGE_$(1))-$(1)
	$$(call run_stage,$(1),picture,$$(FLOW_BUILD)/$(1)/$$(PICTURE_STAGE_$(1)).stamp flow/common/picture.tcl,FLOW_PICTURE=$$(PICTURE_STAGE_$(1)) QT_QPA_PLATFORM=offscreen $$(VIEWER) -exit -no_splash flow/common/picture.tcl)
endif
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# ---------------------------------------------------------------------------
# Slice GDS
# ---------------------------------------------------------------------------

# The kit's cells of every flavour, which the script keeps only where they
# are placed. The SRAMs have no layout in the platform and stay outlines.
SLICE_GDS_LEFS = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                 $(foreach flavor,L SL R,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
                 $(FLOW_PLATFORM)/lef/fakeram_256x128.lef \
                 $(FLOW_PLATFORM)/lef/fakeram7_64x256.lef
SLICE_CELL_GDS = $(foreach flavor,L SL R,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
SLICE_BLACK_BOXES = fakeram_256x128 fakeram7_64x256

.PHONY: gds-ann_slice
gds-ann_slice: final-ann_slice
	$(call run_stage,ann_slice,gds,$(FLOW_BUILD)/ann_slice/final.stamp $(SLICE_GDS_LEFS) $(SLICE_CELL_GDS) flow/ann_slice/stream_gds.py,klayout -zz \
	  -rd tech_file=$(FLOW_PLATFORM)/KLayout/asap7.lyt \
	  -rd def_file=$(FLOW_BUILD)/ann_slice/final.def -rd gds_file=$(FLOW_BUILD)/ann_slice/final.gds \
	  -rd "lef_files=$(strip $(SLICE_GDS_LEFS))" -rd "cell_gds=$(strip $(SLICE_CELL_GDS))" \
	  -rd "black_box=$(SLICE_BLACK_BOXES)" -r flow/ann_slice/stream_gds.py)
