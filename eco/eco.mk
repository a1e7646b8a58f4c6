# Revision B0: the ECO of each level on its routed A0 layout
# The A0 databases are hashed, not made, as for the post-route ECO: build them with the A0 targets first
# (make signoff, or make gds abstract, make -f flow/flow.mk eco and make -f flow/top.mk final).

B0_DIR := $(ROOT)/eco
comma := ,

# Kit corners and the names that the partition's views give them
HANDOFF_NAMES := SS,slow TT,typical FF,fast

# Partition: A0's post-route ECO output, which the A0 sign-off reads
B0_PAIR_SOURCE ?= $(ECO_DIR)/final.odb
B0_PAIR_DIR := $(ROOT)/build/$(DESIGN)_b0
B0_PAIR_SDC := $(B0_DIR)/$(DESIGN)_b0_func.sdc
B0_PAIR_PARASITICS ?= $(wildcard $(ROOT)/build/signoff/$(DESIGN)/parasitics)
B0_PAIR_INPUTS := $(B0_DIR)/$(DESIGN)_b0.tcl $(B0_DIR)/common.tcl $(FLOW_DIR)/common.tcl $(FLOW_DIR)/procs.tcl $(FLOW_DIR)/settings.tcl \
	$(SDC_FILES) $(wildcard $(B0_DIR)/$(DESIGN)_b0_*.sdc) $(TOOLS_DIR)/tools.mk

# $(call b0_source,file): stop with the A0 target to run when the start of the ECO is missing
b0_source = @test -f $(1) || { echo "b0: $(1) is missing; build A0 first (make signoff)"; exit 1; }

$(B0_PAIR_DIR)/eco.stamp: FORCE
	$(call b0_source,$(B0_PAIR_SOURCE))
	$(call stamp,$(B0_PAIR_SOURCE) $(addprefix $(B0_PAIR_PARASITICS)/,$(if $(B0_PAIR_PARASITICS),SS.spef FF.spef)) $(B0_PAIR_INPUTS),$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(SLOW_LIBS) $(FAST_LIBS))

$(B0_PAIR_DIR)/final.odb: $(B0_PAIR_DIR)/eco.stamp
	@echo "stage: B0 ECO of $(B0_PAIR_SOURCE)"
	@SOURCE=$(B0_PAIR_SOURCE) OUT=$(B0_PAIR_DIR) SDC=$(B0_PAIR_SDC) PARASITICS='$(B0_PAIR_PARASITICS)' \
	  $(call PNR_RUN,$(B0_DIR)/$(DESIGN)_b0.tcl,$(B0_PAIR_DIR)/eco.log) > /dev/null \
	  || { tail -30 $(B0_PAIR_DIR)/eco.log; exit 1; }
	@grep -E '^b0:' $(B0_PAIR_DIR)/eco.log

$(B0_PAIR_DIR)/final.gds: $(B0_PAIR_DIR)/final.odb $(FLOW_DIR)/gds.py
	CELL_GDS='$(CELL_GDS)' $(PYTHON_EXE) $(FLOW_DIR)/gds.py $(B0_PAIR_DIR)/final.def $@ > $(B0_PAIR_DIR)/gds.log 2>&1 \
	  || { tail -20 $(B0_PAIR_DIR)/gds.log; rm -f $@; exit 1; }
	@grep -E '^gds: .*(written|ERROR)' $(B0_PAIR_DIR)/gds.log

# Partition views of B0 for the top: the LEF from the A0 flow's abstract script, whose own Liberty view
# (lef_slow.lib) is not used, and the Liberty views with B0's constraints, since a view carries the maximum
# transition of its pins. Each corner has a session of its own.
B0_ABSTRACT_DIR := $(B0_PAIR_DIR)/abstract
B0_ABSTRACT_FILES := $(B0_ABSTRACT_DIR)/$(DESIGN).lef $(foreach corner,$(ABSTRACT_CORNERS),$(B0_ABSTRACT_DIR)/$(DESIGN)_$(corner).lib)

$(B0_ABSTRACT_FILES) &: $(B0_PAIR_DIR)/final.odb $(FLOW_DIR)/abstract.tcl $(B0_DIR)/handoff.tcl $(B0_PAIR_SDC)
	@mkdir -p $(B0_ABSTRACT_DIR)
	@ROOT=$(ROOT) BUILD_DIR=$(B0_PAIR_DIR) TYPICAL_LIBS='$(TYPICAL_LIBS)' CORNER=slow SOURCE=$(B0_PAIR_DIR)/final.odb \
	  VIEW_SDC=$(ROOT)/constraints/$(DESIGN)_func_views.sdc TEST_PINS=free LIB=$(B0_ABSTRACT_DIR)/lef_slow.lib \
	  LEF=$(B0_ABSTRACT_DIR)/$(DESIGN).lef \
	  $(call PNR_RUN,$(FLOW_DIR)/abstract.tcl,$(B0_ABSTRACT_DIR)/lef.log) > /dev/null \
	  || { tail -20 $(B0_ABSTRACT_DIR)/lef.log; exit 1; }
	@grep '^abstract: .*lef' $(B0_ABSTRACT_DIR)/lef.log
	@$(foreach pair,$(HANDOFF_NAMES),LEVEL=$(DESIGN) SOURCE=$(B0_PAIR_DIR)/final.odb OUT=$(B0_ABSTRACT_DIR) \
	  CORNER=$(word 1,$(subst $(comma), ,$(pair))) SDC=$(B0_PAIR_SDC) BLOCK_LEFS='$(MACRO_LEFS)' \
	  LIBS='$(call corner_libs,$(word 1,$(subst $(comma), ,$(pair)))) $(MACRO_LIBS)' \
	  LIBERTY=$(B0_ABSTRACT_DIR)/$(DESIGN)_$(word 2,$(subst $(comma), ,$(pair))).lib \
	  $(call PNR_RUN,$(B0_DIR)/handoff.tcl,$(B0_ABSTRACT_DIR)/$(word 2,$(subst $(comma), ,$(pair))).log) > /dev/null \
	  || { tail -20 $(B0_ABSTRACT_DIR)/$(word 2,$(subst $(comma), ,$(pair))).log; exit 1; }; \
	  grep '^handoff:' $(B0_ABSTRACT_DIR)/$(word 2,$(subst $(comma), ,$(pair))).log;)

b0-pair: $(B0_PAIR_DIR)/final.gds $(B0_ABSTRACT_FILES)
.PHONY: b0-pair

# Top: its final layout, with the partition's B0 views
B0_TOP := sorgue_ibuf
B0_TOP_SOURCE ?= $(ROOT)/build/$(B0_TOP)/final.odb
B0_TOP_DIR := $(ROOT)/build/$(B0_TOP)_b0
B0_TOP_SDC := $(B0_DIR)/$(B0_TOP)_b0_func.sdc
B0_TOP_PARASITICS ?= $(wildcard $(ROOT)/build/signoff/$(B0_TOP)/parasitics)
B0_TOP_FLOW := $(FLOW_DIR)/top
B0_TOP_VIEW := $(B0_TOP_DIR)/$(DESIGN).lef
B0_TOP_SLOW_LIBS := $(call corner_libs,SS) $(B0_ABSTRACT_DIR)/$(DESIGN)_slow.lib
B0_TOP_FAST_LIBS := $(call corner_libs,FF) $(B0_ABSTRACT_DIR)/$(DESIGN)_fast.lib
B0_TOP_INPUTS := $(B0_DIR)/$(B0_TOP)_b0.tcl $(B0_DIR)/common.tcl $(B0_TOP_FLOW)/common.tcl $(FLOW_DIR)/procs.tcl $(B0_TOP_FLOW)/settings.tcl \
	$(FLOW_DIR)/top_m7.tcl $(wildcard $(ROOT)/constraints/$(B0_TOP)_*.sdc) $(wildcard $(B0_DIR)/$(B0_TOP)_b0_*.sdc) \
	$(TOOLS_DIR)/tools.mk

# Routing view of the B0 partition, as the top's flow makes it of A0's
$(B0_TOP_VIEW): $(B0_ABSTRACT_DIR)/$(DESIGN).lef $(B0_TOP_FLOW)/partition_view.tcl
	@mkdir -p $(@D)
	tclsh $(B0_TOP_FLOW)/partition_view.tcl $< $@

$(B0_TOP_DIR)/eco.stamp: $(B0_TOP_VIEW) $(B0_ABSTRACT_FILES) FORCE
	$(call b0_source,$(B0_TOP_SOURCE))
	$(call stamp,$(B0_TOP_SOURCE) $(addprefix $(B0_TOP_PARASITICS)/,$(if $(B0_TOP_PARASITICS),SS.spef FF.spef)) \
	  $(B0_TOP_VIEW) $(B0_ABSTRACT_FILES) $(B0_TOP_INPUTS),$(TECH_LEF) $(CELL_LEFS) $(B0_TOP_SLOW_LIBS))

$(B0_TOP_DIR)/final.odb: $(B0_TOP_DIR)/eco.stamp
	@echo "stage: B0 ECO of $(B0_TOP_SOURCE)"
	@SOURCE=$(B0_TOP_SOURCE) OUT=$(B0_TOP_DIR) SDC=$(B0_TOP_SDC) PARASITICS='$(B0_TOP_PARASITICS)' TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' \
	  PARTITION_LEF=$(B0_TOP_VIEW) SLOW_LIBS='$(B0_TOP_SLOW_LIBS)' FAST_LIBS='$(B0_TOP_FAST_LIBS)' \
	  DESIGN=$(B0_TOP) BUILD_DIR=$(B0_TOP_DIR) \
	  $(call PNR_RUN,$(B0_DIR)/$(B0_TOP)_b0.tcl,$(B0_TOP_DIR)/eco.log) > /dev/null \
	  || { tail -30 $(B0_TOP_DIR)/eco.log; exit 1; }
	@grep -E '^b0:' $(B0_TOP_DIR)/eco.log

# GDS of the top, merged with the layouts of the cells and of the B0 partition
$(B0_TOP_DIR)/final.gds: $(B0_TOP_DIR)/final.odb $(B0_TOP_FLOW)/gds.py $(B0_PAIR_DIR)/final.gds
	klayout -zz -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(B0_ABSTRACT_DIR)/$(DESIGN).lef" \
	  -rd def=$(B0_TOP_DIR)/final.def -rd gds="$(CELL_GDS) $(B0_PAIR_DIR)/final.gds" -rd out=$@ -r $(B0_TOP_FLOW)/gds.py \
	  > $(B0_TOP_DIR)/gds.log 2>&1 || { tail -20 $(B0_TOP_DIR)/gds.log; exit 1; }
	@grep '^gds:' $(B0_TOP_DIR)/gds.log | tail -3

b0-top: $(B0_TOP_DIR)/final.gds
.PHONY: b0-top

# Hand-off views of both revisions at both levels, in build/handoff/REVISION/LEVEL
# The layouts are taken as they stand, as sign-off takes them: the targets build nothing but the views.
HANDOFF_DIR := $(ROOT)/build/handoff
HANDOFF_SCRIPT := $(B0_DIR)/handoff.tcl

# $(call handoff_rules,revision,level,database,GDS,block LEFs,Liberty folder of the partition or empty,SDC stem)
define handoff_rules
handoff-$(1)-$(2):
	@for file in $(3) $(4) $(5) $(if $(6),$(foreach name,slow typical fast,$(6)/$(DESIGN)_$(name).lib)); do \
	  test -f $$$$file || { echo "handoff: $$$$file is missing"; exit 1; }; done
	@mkdir -p $(HANDOFF_DIR)/$(1)/$(2)
	@cp $(4) $(HANDOFF_DIR)/$(1)/$(2)/$(2).gds
	@echo "handoff: $(HANDOFF_DIR)/$(1)/$(2)/$(2).gds"
	@$(foreach pair,$(HANDOFF_NAMES),LEVEL=$(2) SOURCE=$(3) OUT=$(HANDOFF_DIR)/$(1)/$(2) CORNER=$(word 1,$(subst $(comma), ,$(pair))) \
	  SDC=$(7)_func.sdc BLOCK_LEFS='$(5)' \
	  LIBS='$(call corner_libs,$(word 1,$(subst $(comma), ,$(pair)))) $(MACRO_LIBS) $(if $(6),$(6)/$(DESIGN)_$(word 2,$(subst $(comma), ,$(pair))).lib)' \
	  $(call PNR_RUN,$(HANDOFF_SCRIPT),$(HANDOFF_DIR)/$(1)/$(2)/$(word 1,$(subst $(comma), ,$(pair))).log) > /dev/null \
	  || { tail -20 $(HANDOFF_DIR)/$(1)/$(2)/$(word 1,$(subst $(comma), ,$(pair))).log; exit 1; }; \
	  grep '^handoff:' $(HANDOFF_DIR)/$(1)/$(2)/$(word 1,$(subst $(comma), ,$(pair))).log;)
	@$(foreach mode,func shift,LEVEL=$(2) SOURCE=$(3) OUT=$(HANDOFF_DIR)/$(1)/$(2) MODE=$(mode) SDC=$(7)_$(mode).sdc \
	  BLOCK_LEFS='$(5)' LIBS='$(SLOW_LIBS) $(if $(6),$(6)/$(DESIGN)_slow.lib)' \
	  $(call PNR_RUN,$(HANDOFF_SCRIPT),$(HANDOFF_DIR)/$(1)/$(2)/$(mode).log) > /dev/null \
	  || { tail -20 $(HANDOFF_DIR)/$(1)/$(2)/$(mode).log; exit 1; }; \
	  grep '^handoff:' $(HANDOFF_DIR)/$(1)/$(2)/$(mode).log;)

handoff: handoff-$(1)-$(2)
.PHONY: handoff-$(1)-$(2)
endef

$(eval $(call handoff_rules,A0,$(DESIGN),$(ECO_DIR)/final.odb,$(ECO_DIR)/final.gds,$(MACRO_LEFS),,$(ROOT)/constraints/$(DESIGN)))
$(eval $(call handoff_rules,B0,$(DESIGN),$(B0_PAIR_DIR)/final.odb,$(B0_PAIR_DIR)/final.gds,$(MACRO_LEFS),,$(B0_DIR)/$(DESIGN)_b0))
$(eval $(call handoff_rules,A0,$(B0_TOP),$(ROOT)/build/$(B0_TOP)/final.odb,$(ROOT)/build/$(B0_TOP)/final.gds,$(ROOT)/build/$(B0_TOP)/$(DESIGN).lef,$(BUILD_DIR)/abstract,$(ROOT)/constraints/$(B0_TOP)))
$(eval $(call handoff_rules,B0,$(B0_TOP),$(B0_TOP_DIR)/final.odb,$(B0_TOP_DIR)/final.gds,$(B0_TOP_VIEW),$(B0_ABSTRACT_DIR),$(B0_DIR)/$(B0_TOP)_b0))
.PHONY: handoff
