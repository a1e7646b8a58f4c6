# Top level: synthesis with the partitions as black boxes, then the layout stages
# A stage runs again only when the contents of its inputs change, as in flow.mk.

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(FLOW_DIR)/..)
include $(ROOT)/tools/tools.mk
include $(FLOW_DIR)/kit.mk

# Layout runs of the top take six threads
THREADS := 6

.DELETE_ON_ERROR:
.PHONY: FORCE synth floorplan pins pdn scan place cts route balance hold slew final timing congestion
FORCE:

TOP := sorgue_ibuf
TOP_RTL := $(addprefix $(ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(ROOT)/designs/$(TOP).json'))['files']))"))
TOP_SDC_FILES := $(wildcard $(ROOT)/constraints/$(TOP)_*.sdc)
TOP_SYNTH_DIR := $(ROOT)/build/synth/$(TOP)
TOP_NETLIST := $(TOP_SYNTH_DIR)/$(TOP).v

stamp = @mkdir -p $(@D) && { sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new && \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi

$(TOP_SYNTH_DIR)/synth.stamp: FORCE
	$(call stamp,$(TOP_RTL) $(TOP_SDC_FILES) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk,$(SLOW_LIBS))

$(TOP_NETLIST): $(TOP_SYNTH_DIR)/synth.stamp
	@echo "synthesis: $(TOP)"
	$(SYNTH_LEVEL) > $(TOP_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(TOP_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(TOP_SYNTH_DIR)/results.txt

$(TOP_NETLIST): SYNTH_TOP = $(TOP)
$(TOP_NETLIST): SYNTH_RTL = $(TOP_RTL)
$(TOP_NETLIST): SYNTH_BLACKBOXES = ibuf_pair
$(TOP_NETLIST): SYNTH_RESETS = rst_n axil_rst_n
$(TOP_NETLIST): SYNTH_SDC = $(ROOT)/constraints/$(TOP)_func.sdc
$(TOP_NETLIST): SYNTH_OUT = $(TOP_SYNTH_DIR)
$(TOP_NETLIST): SYNTH_LIBS = $(SLOW_LIBS)
$(TOP_NETLIST): SYNTH_LEFS = $(TECH_LEF) $(CELL_LEFS)
$(TOP_NETLIST): SYNTH_RC = $(PLATFORM_DIR)/setRC.tcl

synth: $(TOP_NETLIST)

# Partition views: built from the partition's flow when missing, else taken as they are
# The partition's abstract target takes its latest database, so a clean checkout places the partition first.
PARTITION := ibuf_pair
PARTITION_DIR := $(ROOT)/build/$(PARTITION)
PARTITION_LEF := $(PARTITION_DIR)/abstract/$(PARTITION).lef
PARTITION_LIBS := $(foreach corner,slow typical fast,$(PARTITION_DIR)/abstract/$(PARTITION)_$(corner).lib)
PARTITION_VIEWS := $(PARTITION_LEF) $(PARTITION_LIBS)

$(PARTITION_VIEWS):
	$(MAKE) -f $(FLOW_DIR)/flow.mk place
	$(MAKE) -f $(FLOW_DIR)/flow.mk abstract

# Layout stages
TOP_BUILD_DIR := $(ROOT)/build/$(TOP)
TOP_FLOW_DIR := $(FLOW_DIR)/top

# Routing view of the partition, with one M6 obstruction for each of its tracks
PARTITION_VIEW := $(TOP_BUILD_DIR)/$(PARTITION).lef
$(PARTITION_VIEW): $(PARTITION_LEF) $(TOP_FLOW_DIR)/partition_view.tcl
	@mkdir -p $(@D)
	tclsh $(TOP_FLOW_DIR)/partition_view.tcl $< $@
TOP_SDC := $(ROOT)/constraints/$(TOP)_func.sdc
TOP_SLOW_LIBS := $(call corner_libs,SS) $(PARTITION_DIR)/abstract/$(PARTITION)_slow.lib
TOP_FAST_LIBS := $(call corner_libs,FF) $(PARTITION_DIR)/abstract/$(PARTITION)_fast.lib
TOP_ENV = TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' PARTITION_LEF=$(PARTITION_VIEW) \
	SLOW_LIBS='$(TOP_SLOW_LIBS)' FAST_LIBS='$(TOP_FAST_LIBS)' PLATFORM_DIR=$(PLATFORM_DIR) \
	DESIGN=$(TOP) SDC=$(TOP_SDC) SHIFT_SDC=$(ROOT)/constraints/$(TOP)_shift.sdc NETLIST=$(TOP_NETLIST) \
	BUILD_DIR=$(TOP_BUILD_DIR) EXTRACT_RUN='$(EXTRACT_RUN)' EXTRACT_SCRIPT=$(TOP_FLOW_DIR)/extract.tcl \
	HOLD_OPTIONS='$(PNR_HOLD_OPTIONS)' TREE_OPTIONS='$(PNR_TREE_OPTIONS)'
TOP_STAGE_INPUTS := $(TOP_FLOW_DIR)/common.tcl $(FLOW_DIR)/procs.tcl $(TOP_FLOW_DIR)/settings.tcl $(TOP_SDC_FILES) \
	$(TOOLS_DIR)/tools.mk $(PARTITION_VIEWS) $(PARTITION_VIEW)

# Extraction of a routed stage's DEF by OpenROAD, whose parasitics agree with sign-off's
EXTRACT_RUN := openroad -no_splash -exit -threads $(THREADS)

# Picture of a stage's DEF: $(call top_picture,stage[,congestion report])
top_picture = @TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' DEF=$(TOP_BUILD_DIR)/$(1).def MACRO_LEFS=$(PARTITION_VIEW) \
	 $(if $(filter 3_pdn,$(1)),POWER=1) \
	IMAGE=$(TOP_BUILD_DIR)/$(1)$(if $(2),_congestion).png $(if $(2),CONGESTION=$(2)) \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -threads $(THREADS) $(FLOW_DIR)/picture.tcl \
	> $(TOP_BUILD_DIR)/$(1)$(if $(2),_congestion)_picture.log 2>&1 \
	&& grep '^picture:' $(TOP_BUILD_DIR)/$(1)$(if $(2),_congestion)_picture.log

# $(call top_stage,stage,script,input)
define top_stage
$(TOP_BUILD_DIR)/$(1).stamp: $(3) $(PARTITION_VIEWS) $(PARTITION_VIEW) FORCE
	$$(call stamp,$(3) $(TOP_FLOW_DIR)/$(2).tcl $(TOP_STAGE_INPUTS),$(TECH_LEF) $(CELL_LEFS) $(TOP_SLOW_LIBS))

$(TOP_BUILD_DIR)/$(1).odb: $(TOP_BUILD_DIR)/$(1).stamp
	@echo "stage: $(TOP) $(1)"
	@$(TOP_ENV) $$(call PNR_RUN,$(TOP_FLOW_DIR)/$(2).tcl,$(TOP_BUILD_DIR)/$(1).log) > /dev/null \
	  || { tail -30 $(TOP_BUILD_DIR)/$(1).log; exit 1; }
	@grep -E '^$(2):' $(TOP_BUILD_DIR)/$(1).log || true
	$$(call top_picture,$(1))

$(2): $(TOP_BUILD_DIR)/$(1).odb
endef

TOP_ECO_SCRIPTS := $(TOP_FLOW_DIR)/reroute.tcl $(TOP_FLOW_DIR)/extract.tcl

$(eval $(call top_stage,1_floorplan,floorplan,$(TOP_NETLIST)))
$(eval $(call top_stage,2_pins,pins,$(TOP_BUILD_DIR)/1_floorplan.odb))
$(eval $(call top_stage,3_pdn,pdn,$(TOP_BUILD_DIR)/2_pins.odb))
$(eval $(call top_stage,4_scan,scan,$(TOP_BUILD_DIR)/3_pdn.odb))
$(eval $(call top_stage,5_place,place,$(TOP_BUILD_DIR)/4_scan.odb))
$(eval $(call top_stage,6_cts,cts,$(TOP_BUILD_DIR)/5_place.odb))
$(eval $(call top_stage,7_route,route,$(TOP_BUILD_DIR)/6_cts.odb $(TOP_FLOW_DIR)/reroute.tcl))
$(eval $(call top_stage,8_balance,balance,$(TOP_BUILD_DIR)/7_route.odb $(TOP_ECO_SCRIPTS)))
$(eval $(call top_stage,9_hold,hold,$(TOP_BUILD_DIR)/8_balance.odb $(TOP_ECO_SCRIPTS)))
$(eval $(call top_stage,10_slew,slew,$(TOP_BUILD_DIR)/9_hold.odb $(TOP_ECO_SCRIPTS)))

# Fillers and the final database
$(TOP_BUILD_DIR)/final.def: $(TOP_BUILD_DIR)/10_slew.odb $(TOP_FLOW_DIR)/final.tcl
	@echo "stage: $(TOP) final"
	@$(TOP_ENV) $(call PNR_RUN,$(TOP_FLOW_DIR)/final.tcl,$(TOP_BUILD_DIR)/final.log) > /dev/null \
	  || { tail -30 $(TOP_BUILD_DIR)/final.log; exit 1; }
	@grep -E '^final:' $(TOP_BUILD_DIR)/final.log
	$(call top_picture,final)

# GDS, merged with the cells' layouts and the partition's as its post-route ECO stage leaves it
CELL_GDS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PARTITION_GDS := $(ROOT)/build/$(PARTITION)_eco/final.gds
$(TOP_BUILD_DIR)/final.gds: $(TOP_BUILD_DIR)/final.def $(TOP_FLOW_DIR)/gds.py $(PARTITION_GDS)
	klayout -zz -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(PARTITION_LEF)" \
	  -rd def=$< -rd gds="$(CELL_GDS) $(PARTITION_GDS)" -rd out=$@ -r $(TOP_FLOW_DIR)/gds.py \
	  > $(TOP_BUILD_DIR)/gds.log 2>&1 || { tail -20 $(TOP_BUILD_DIR)/gds.log; exit 1; }
	@grep '^gds:' $(TOP_BUILD_DIR)/gds.log | tail -3

final: $(TOP_BUILD_DIR)/final.gds

# Congestion after a trial global route of the placement
$(TOP_BUILD_DIR)/5_place_congestion.rpt: $(TOP_BUILD_DIR)/5_place.odb $(TOP_FLOW_DIR)/congestion.tcl
	@$(TOP_ENV) $(call PNR_RUN,$(TOP_FLOW_DIR)/congestion.tcl,$(TOP_BUILD_DIR)/congestion.log) > /dev/null \
	  || { tail -20 $(TOP_BUILD_DIR)/congestion.log; exit 1; }
	@grep -E 'GRT-9010|overflow' $(TOP_BUILD_DIR)/congestion.log | tail -3 || true
	$(call top_picture,5_place,$@)

congestion: $(TOP_BUILD_DIR)/5_place_congestion.rpt

# Timing of a stage, the placement unless TIMING_STAGE names another: setup at the slow corner, hold at the fast one
TIMING_STAGE ?= 5_place
TIMING_BASE := $(TOP_BUILD_DIR)/$(TIMING_STAGE)_timing
$(TIMING_BASE).stamp: $(TOP_BUILD_DIR)/$(TIMING_STAGE).odb FORCE
	$(call stamp,$< $(TOP_FLOW_DIR)/timing.tcl $(TOP_STAGE_INPUTS),$(TOP_SLOW_LIBS) $(TOP_FAST_LIBS))

$(TIMING_BASE)_slow.txt $(TIMING_BASE)_fast.txt &: $(TIMING_BASE).stamp
	@for corner in slow fast; do \
	  $(TOP_ENV) STAGE=$(TIMING_STAGE) CORNER=$$corner \
	    $(call PNR_RUN,$(TOP_FLOW_DIR)/timing.tcl,$(TIMING_BASE)_$$corner.log) > /dev/null \
	    || { tail -20 $(TIMING_BASE)_$$corner.log; exit 1; }; \
	  grep '^timing:' $(TIMING_BASE)_$$corner.log | head -1; done

timing: $(TIMING_BASE)_slow.txt
