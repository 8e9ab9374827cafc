# ===========================================================================
# flow_top.mk  Top-level stages that replace the common scripts
# ===========================================================================

# The top's power grid feeds its mesh from bumps and gives the PLL its own
# supply, and its scan chains start and end at the spine's south pins on
# bits 40 to 49, also when they are stitched again behind the clock tree.
# These stages run the top's own scripts. The slice and PLL views are
# inputs of each, so a new slice abstract runs them again.

TOP_VIEWS = $(sort $(wildcard build/ann_slice/views/*.lef build/ann_slice/views/*.lib)) views/ann_pll.lef $(wildcard views/ann_pll_*.lib)

# Synthesis reads the slice's views too, so a new slice abstract
# synthesizes the top again
SYNTH_VIEWS_ann_top = $(TOP_VIEWS)

# From the clock tree on, both modes are timed in one session
TOP_MODES = flow/ann_top/modes.tcl constraints/ann_top_shift.sdc

pdn-ann_top: floorplan-ann_top
	$(call run_stage,ann_top,pdn,$(FLOW_BUILD)/ann_top/floorplan.stamp $(call FLOW_COMMON,ann_top) $(TOP_VIEWS) flow/ann_top/pdn.tcl,$(LAYOUT_RUN) flow/ann_top/pdn.tcl)

place-ann_top: pdn-ann_top
	$(call run_stage,ann_top,place,$(FLOW_BUILD)/ann_top/pdn.stamp $(call FLOW_COMMON,ann_top) $(TOP_VIEWS) flow/ann_top/place.tcl flow/ann_top/scan_stitch.tcl,$(LAYOUT_RUN) flow/ann_top/place.tcl)

cts-ann_top: place-ann_top
	$(call run_stage,ann_top,cts,$(FLOW_BUILD)/ann_top/place.stamp $(call FLOW_COMMON,ann_top) $(TOP_VIEWS) $(TOP_MODES) flow/ann_top/cts.tcl flow/ann_top/scan_stitch.tcl,$(LAYOUT_RUN) flow/ann_top/cts.tcl)

route-ann_top: cts-ann_top
	$(call run_stage,ann_top,route,$(FLOW_BUILD)/ann_top/cts.stamp $(call FLOW_COMMON,ann_top) $(TOP_VIEWS) $(TOP_MODES) flow/ann_top/route.tcl,$(LAYOUT_RUN) flow/ann_top/route.tcl)

# ---------------------------------------------------------------------------
# Fill, GDS and hand-off views of the top
# ---------------------------------------------------------------------------

final-ann_top: route-ann_top
	$(call run_stage,ann_top,final,$(FLOW_BUILD)/ann_top/route.stamp $(call FLOW_COMMON,ann_top) $(TOP_VIEWS) flow/ann_top/final.tcl,$(LAYOUT_RUN) flow/ann_top/final.tcl)

# The GDS merges the kit's cells and the slice's own GDS, which is built
# first, into the filled top, which is read from its DEF. The PLL has no
# layout and keeps its outline only.
TOP_LEFS = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
           $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
           $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
           build/ann_slice/views/ann_slice.lef views/ann_pll.lef
TOP_CELL_GDS = $(FLOW_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds \
               $(FLOW_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds \
               build/ann_slice/final.gds
STREAM = klayout -zz -rd tech_file=$(FLOW_PLATFORM)/KLayout/asap7.lyt

comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: final-ann_top gds-ann_top views-ann_top
gds-ann_top: final-ann_top gds-ann_slice
	$(call run_stage,ann_top,gds,$(FLOW_BUILD)/ann_top/final.stamp $(TOP_LEFS) $(TOP_CELL_GDS) flow/ann_top/stream_gds.py,$(STREAM) \
	  -rd def_file=$(FLOW_BUILD)/ann_top/final.def -rd gds_file=$(FLOW_BUILD)/ann_top/final.gds \
	  -rd lef_files=$(subst $(space),$(comma),$(strip $(TOP_LEFS))) \
	  -rd cell_gds=$(subst $(space),$(comma),$(strip $(TOP_CELL_GDS))) \
	  -rd black_box=ann_pll -r flow/ann_top/stream_gds.py)

# Hand-off views for chip integration, from the filled top and its
# extraction: Liberty at each corner, each in a session of its own, then
# the SDC of each mode and corner.
# The SS session also writes the abstract, netlist and parasitics and
# copies the GDS, the bump map, the PLL's views and the slice's views,
# netlist, constraints and extraction. A checksum list of every file
# closes the set.
HANDOFF_VIEWS = ann_top.gds ann_top.lef ann_top.v ann_top.spef ann_top_bumps.tsv \
                ann_top_ss.lib ann_top_tt.lib ann_top_ff.lib \
                ann_top_func_ss.sdc ann_top_func_tt.sdc ann_top_func_ff.sdc \
                ann_top_shift_ss.sdc ann_top_shift_tt.sdc ann_top_shift_ff.sdc \
                ann_slice.lef ann_slice_ss.lib ann_slice_tt.lib ann_slice_ff.lib \
                ann_slice.v ann_slice.spef \
                ann_slice_func_ss.sdc ann_slice_func_tt.sdc ann_slice_func_ff.sdc \
                ann_slice_shift_ss.sdc ann_slice_shift_tt.sdc ann_slice_shift_ff.sdc \
                ann_pll.lef ann_pll_ss.lib ann_pll_tt.lib ann_pll_ff.lib

views-ann_top: final-ann_top gds-ann_top extract-ann_top extract-ann_slice
	$(call run_stage,ann_top,views,$(FLOW_BUILD)/ann_top/final.stamp $(FLOW_BUILD)/ann_top/gds.stamp $(FLOW_BUILD)/ann_top/extract.stamp $(FLOW_BUILD)/ann_slice/extract.stamp $(call FLOW_COMMON,ann_top) $(TOP_VIEWS) $(TOP_MODES) flow/ann_top/views.tcl,\
	  rm -rf $(FLOW_BUILD)/ann_top/views && \
	  $(foreach corner,ss tt ff,FLOW_VIEW_CORNER=$(corner) FLOW_SLICE_VIEW_STAGE=$(ABSTRACT_SOURCE_ann_slice) $(LAYOUT_RUN) flow/ann_top/views.tcl &&) \
	  $(foreach mode,func shift,$(foreach corner,ss tt ff,FLOW_VIEW_MODE=$(mode) FLOW_VIEW_CORNER=$(corner) $(VIEWER) -exit -no_splash flow/ann_top/views.tcl &&)) \
	  cd $(FLOW_BUILD)/ann_top/views && sha256sum $(HANDOFF_VIEWS) > ann_top.sha256)

# Layout picture of the routed top, whole and around the PLL
picture-ann_top: route-ann_top
	$(call run_stage,ann_top,picture,$(FLOW_BUILD)/ann_top/route.stamp flow/ann_top/picture.tcl,FLOW_PICTURE=route QT_QPA_PLATFORM=offscreen $(VIEWER) -exit -no_splash flow/ann_top/picture.tcl)
