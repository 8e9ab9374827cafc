# ===========================================================================
# flat.mk  Layout tool for the own timing checks
# ===========================================================================

# laypnr reads the flow's databases, which OpenROAD can't, and times both
# levels as one design in about 15 s a session, where sta takes minutes
TIMING_RUN  ?= laypnr -exit -no_splash -threads 4
NETLIST_RUN ?= laypnr -exit -no_splash -threads 1

TIMING_DATABASE_ann_slice ?= build/ann_slice/$(TIMING_STAGE_ann_slice).odb
TIMING_DATABASE_ann_top   ?= $(TIMING_BUILD_ann_top)/$(TIMING_STAGE_ann_top).odb
