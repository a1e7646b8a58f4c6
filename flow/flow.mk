# Partition flow through global placement
# A stage runs again only when the contents of its inputs change: each target depends on a stamp
# file that holds a hash of those contents and is rewritten only when the hash differs.

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(FLOW_DIR)/..)
include $(ROOT)/tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: FORCE
FORCE:

include $(FLOW_DIR)/kit.mk

# Design
DESIGN := ibuf_pair
design_files = $(addprefix $(ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(ROOT)/designs/$(1).json'))['files']))"))
ifndef RTL
RTL := $(call design_files,$(DESIGN))
endif
PARAMETERS := NUM_BANKS=8
# Repair times the crossing inputs at their transition at the top (constraints/ibuf_pair_flow.sdc).
SDC := $(ROOT)/constraints/$(DESIGN)_flow.sdc
SDC_FILES := $(wildcard $(ROOT)/constraints/$(DESIGN)_*.sdc)
SYNTH_DIR := $(ROOT)/build/synth/$(DESIGN)
BUILD_DIR := $(ROOT)/build/$(DESIGN)
NETLIST := $(SYNTH_DIR)/$(DESIGN).v

# Environment of every layout stage
export TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS FAST_LIBS PLATFORM_DIR DESIGN SDC NETLIST BUILD_DIR

# Stamp of a stage: $(call stamp,files,words)
stamp = @mkdir -p $(@D) && { sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new && \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi

# Synthesis
$(SYNTH_DIR)/synth.stamp: FORCE
	$(call stamp,$(RTL) $(SDC_FILES) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk,$(PARAMETERS) $(SLOW_LIBS))

$(NETLIST): $(SYNTH_DIR)/synth.stamp
	@echo "synthesis: $(DESIGN)"
	$(SYNTH_LEVEL) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(SYNTH_DIR)/results.txt

$(NETLIST): SYNTH_TOP = $(DESIGN)
$(NETLIST): SYNTH_RTL = $(RTL)
$(NETLIST): SYNTH_PARAMETERS = $(PARAMETERS)
$(NETLIST): SYNTH_RESETS = rst_n
$(NETLIST): SYNTH_SDC = $(ROOT)/constraints/$(DESIGN)_func.sdc
$(NETLIST): SYNTH_OUT = $(SYNTH_DIR)
$(NETLIST): SYNTH_LIBS = $(SLOW_LIBS)
$(NETLIST): SYNTH_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
$(NETLIST): SYNTH_RC = $(PLATFORM_DIR)/setRC.tcl

# Picture of a stage's DEF: $(call picture,stage[,congestion report])
picture = @DEF=$(BUILD_DIR)/$(1).def $(if $(filter 3_pdn,$(1)),POWER=1) IMAGE=$(BUILD_DIR)/$(1)$(if $(2),_congestion).png $(if $(2),CONGESTION=$(2)) \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -threads $(THREADS) $(FLOW_DIR)/picture.tcl \
	> $(BUILD_DIR)/$(1)$(if $(2),_congestion)_picture.log 2>&1 && grep '^picture:' $(BUILD_DIR)/$(1)$(if $(2),_congestion)_picture.log

# Layout stages: $(call stage_rules,stage,script,input)
define stage_rules
$(BUILD_DIR)/$(1).stamp: $(3) FORCE
	$$(call stamp,$(3) $(FLOW_DIR)/$(2).tcl $(FLOW_DIR)/common.tcl $(FLOW_DIR)/procs.tcl $(FLOW_DIR)/settings.tcl $(SDC_FILES) $(TOOLS_DIR)/tools.mk,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(SLOW_LIBS))

$(BUILD_DIR)/$(1).odb: $(BUILD_DIR)/$(1).stamp
	@echo "stage: $(1)"
	$$(call PNR_RUN,$(FLOW_DIR)/$(2).tcl,$(BUILD_DIR)/$(1).log) > /dev/null || { tail -30 $(BUILD_DIR)/$(1).log; exit 1; }
	@grep -E '^$(2):' $(BUILD_DIR)/$(1).log || true
	$$(call picture,$(1))

$(2): $(BUILD_DIR)/$(1).odb
.PHONY: $(2)
endef

$(eval $(call stage_rules,1_floorplan,floorplan,$(NETLIST)))
$(eval $(call stage_rules,2_pins,pins,$(BUILD_DIR)/1_floorplan.odb))
$(eval $(call stage_rules,3_pdn,pdn,$(BUILD_DIR)/2_pins.odb))
$(eval $(call stage_rules,4_scan,scan,$(BUILD_DIR)/3_pdn.odb))
$(eval $(call stage_rules,5_place,place,$(BUILD_DIR)/4_scan.odb))
$(eval $(call stage_rules,6_cts,cts,$(BUILD_DIR)/5_place.odb))
$(eval $(call stage_rules,7_groute,groute,$(BUILD_DIR)/6_cts.odb))
$(eval $(call stage_rules,8_droute,droute,$(BUILD_DIR)/7_groute.odb))
$(eval $(call stage_rules,final,final,$(BUILD_DIR)/8_droute.odb))

# GDS: the routed DEF with the cells' layouts merged in
CELL_GDS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE ?= python3
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb $(FLOW_DIR)/gds.py
	CELL_GDS='$(CELL_GDS)' $(PYTHON_EXE) $(FLOW_DIR)/gds.py $(BUILD_DIR)/final.def $@ > $(BUILD_DIR)/gds.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/gds.log; rm -f $@; exit 1; }
	@grep -E '^gds: .*(written|ERROR)' $(BUILD_DIR)/gds.log

gds: $(BUILD_DIR)/final.gds
.PHONY: gds

# ECO on the routed partition, written to a folder of its own
# The source is hashed, not made: a build of it must never start from here, since sign-off may be reading it.
# The stage times on sign-off's extraction of the source where ECO_SPEF names one, and extracts otherwise.
ECO_DIR ?= $(ROOT)/build/$(DESIGN)_eco
ECO_SOURCE ?= $(BUILD_DIR)/final.odb
ECO_SPEF ?= $(wildcard $(ROOT)/build/signoff/$(DESIGN)/parasitics/SS.spef)

$(ECO_DIR)/eco.stamp: FORCE
	$(call stamp,$(ECO_SOURCE) $(ECO_SPEF) $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/common.tcl $(FLOW_DIR)/procs.tcl $(FLOW_DIR)/settings.tcl $(SDC_FILES) $(TOOLS_DIR)/tools.mk,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(SLOW_LIBS))

$(ECO_DIR)/final.odb: $(ECO_DIR)/eco.stamp
	@echo "stage: eco of $(ECO_SOURCE)"
	SOURCE=$(ECO_SOURCE) ECO_DIR=$(ECO_DIR) SPEF='$(ECO_SPEF)' \
	  $(call PNR_RUN,$(FLOW_DIR)/eco.tcl,$(ECO_DIR)/eco.log) > /dev/null || { tail -30 $(ECO_DIR)/eco.log; exit 1; }
	@grep -E '^eco:' $(ECO_DIR)/eco.log

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb $(FLOW_DIR)/gds.py
	CELL_GDS='$(CELL_GDS)' $(PYTHON_EXE) $(FLOW_DIR)/gds.py $(ECO_DIR)/final.def $@ > $(ECO_DIR)/gds.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/gds.log; rm -f $@; exit 1; }
	@grep -E '^gds: .*(written|ERROR)' $(ECO_DIR)/gds.log

eco: $(ECO_DIR)/final.gds
.PHONY: eco

# Hold into the SRAMs with 10 ps of uncertainty, on the latest database from the tree on
HOLD_SOURCE ?= $(lastword $(wildcard $(foreach stage,6_cts 7_groute 8_droute final,$(BUILD_DIR)/$(stage).odb)))
sram_hold:
	@test -n "$(HOLD_SOURCE)" || { echo "sram_hold: no clock tree yet"; exit 1; }
	@SOURCE=$(HOLD_SOURCE) $(call PNR_RUN,$(FLOW_DIR)/sram_hold.tcl,$(BUILD_DIR)/sram_hold.log) > /dev/null \
	  || { tail -20 $(BUILD_DIR)/sram_hold.log; exit 1; }
	@grep '^sram_hold:' $(BUILD_DIR)/sram_hold.log
.PHONY: sram_hold

synth: $(NETLIST)
.PHONY: synth

# Congestion after a trial global route of the placement
$(BUILD_DIR)/5_place_congestion.rpt: $(BUILD_DIR)/5_place.odb $(FLOW_DIR)/congestion.tcl
	$(call PNR_RUN,$(FLOW_DIR)/congestion.tcl,$(BUILD_DIR)/congestion.log) > /dev/null || { tail -20 $(BUILD_DIR)/congestion.log; exit 1; }
	@grep -E 'GRT-9010|overflow' $(BUILD_DIR)/congestion.log | tail -3 || true
	$(call picture,5_place,$@)

congestion: $(BUILD_DIR)/5_place_congestion.rpt
.PHONY: congestion

# Timing of the placement: setup at the slow corner, hold at the fast one
$(BUILD_DIR)/timing.stamp: $(BUILD_DIR)/5_place.odb FORCE
	$(call stamp,$< $(FLOW_DIR)/timing.tcl $(FLOW_DIR)/common.tcl $(FLOW_DIR)/procs.tcl $(SDC_FILES),$(SLOW_LIBS) $(FAST_LIBS))

$(BUILD_DIR)/timing_slow.txt $(BUILD_DIR)/timing_fast.txt &: $(BUILD_DIR)/timing.stamp
	@for corner in slow fast; do \
	  CORNER=$$corner $(call PNR_RUN,$(FLOW_DIR)/timing.tcl,$(BUILD_DIR)/timing_$$corner.log) > /dev/null \
	    || { tail -20 $(BUILD_DIR)/timing_$$corner.log; exit 1; }; \
	  grep '^timing:' $(BUILD_DIR)/timing_$$corner.log | head -1; done

timing: $(BUILD_DIR)/timing_slow.txt
.PHONY: timing

# Checks of the placement in each mode: endpoints, constraints that match nothing, macros, supplies
MODES := func shift
checks: $(BUILD_DIR)/5_place.odb
	@for mode in $(MODES); do \
	  SDC=$(ROOT)/constraints/$(DESIGN)_$$mode.sdc $(call PNR_RUN,$(FLOW_DIR)/checks.tcl,$(BUILD_DIR)/checks_$$mode.log) > /dev/null; \
	  status=$$?; grep '^checks:' $(BUILD_DIR)/checks_$$mode.log; \
	  unmatched=$$(sed -n '/^checks: constraints \//,/^checks: constraints read/p' $(BUILD_DIR)/checks_$$mode.log \
	    | grep -E 'not found|does nothing|matches nothing'); \
	  if [ -n "$$unmatched" ]; then echo "checks: FAIL constraints of $$mode that match nothing:"; echo "$$unmatched" | head; exit 1; fi; \
	  [ $$status -eq 0 ] || exit 1; done
.PHONY: checks

# Floorplan and scan targets of the placement
floorplan_check: $(BUILD_DIR)/5_place.odb
	@$(call PNR_RUN,$(ROOT)/checks/floorplan_check.tcl,$(BUILD_DIR)/floorplan_check.log) > /dev/null; \
	  status=$$?; grep '^floorplan_check:' $(BUILD_DIR)/floorplan_check.log; exit $$status
.PHONY: floorplan_check

# The same check must fail on a floorplan that breaks the plan
FLOORPLAN_CASE := $(ROOT)/tests/cases/floorplan_broken.tcl
floorplan_check_broken: $(BUILD_DIR)/5_place.odb
	@CASE=$(FLOORPLAN_CASE) $(call PNR_RUN,$(ROOT)/checks/floorplan_check.tcl,$(BUILD_DIR)/floorplan_check_broken.log) > /dev/null; \
	  status=$$?; grep '^floorplan_check:' $(BUILD_DIR)/floorplan_check_broken.log | grep -v ': ok '; \
	  if [ $$status -eq 0 ]; then echo "floorplan_check_broken: the check passed a broken floorplan"; exit 1; fi; \
	  echo "floorplan_check_broken: the check failed, as it must"
.PHONY: floorplan_check_broken

# It must also fail on a crossing pin moved onto another set's M7 track
TRACK_CASE := $(ROOT)/tests/cases/floorplan_track_clash.tcl
floorplan_check_tracks: $(BUILD_DIR)/5_place.odb
	@CASE=$(TRACK_CASE) $(call PNR_RUN,$(ROOT)/checks/floorplan_check.tcl,$(BUILD_DIR)/floorplan_check_tracks.log) > /dev/null; \
	  status=$$?; grep '^floorplan_check:' $(BUILD_DIR)/floorplan_check_tracks.log | grep -v ': ok '; \
	  if [ $$status -eq 0 ]; then echo "floorplan_check_tracks: the check passed a pin on another set's track"; exit 1; fi; \
	  echo "floorplan_check_tracks: the check failed, as it must"
.PHONY: floorplan_check_tracks

# Equivalence of the placed netlist with the RTL
EQUIV_DIR := $(BUILD_DIR)/equiv
equiv: $(BUILD_DIR)/5_place.odb
	@$(EQUIV_JOB) $(EQUIV_DIR) $(DESIGN) $(BUILD_DIR)/5_place.v $(SYNTH_DIR)/stages '$(PARAMETERS)' '$(SLOW_LIBS)' $(RTL)
	@$(call EQUIV_RUN,$$(realpath $(EQUIV_DIR))) > $(EQUIV_DIR)/run.log 2>&1; status=$$?; \
	  grep -o 'Verdict: [A-Z-]*[^,]*' $(EQUIV_DIR)/run.log | tail -1; exit $$status
.PHONY: equiv

# Abstracts of the partition as the top places it: the layout after the post-route ECO where that is newer than
# the latest stage, else that stage. The source is hashed, not made, as for the ECO. Each Liberty view is written
# in a session of its own corner.
ABSTRACT_DIR := $(BUILD_DIR)/abstract
ABSTRACT_STAGES := 5_place 6_cts 7_groute 8_droute final
ABSTRACT_LATEST := $(lastword $(wildcard $(foreach stage,$(ABSTRACT_STAGES),$(BUILD_DIR)/$(stage).odb)))
ABSTRACT_SOURCE ?= $(or $(shell test $(ECO_DIR)/final.odb -nt "$(ABSTRACT_LATEST)" && echo $(ECO_DIR)/final.odb),$(ABSTRACT_LATEST))
ABSTRACT_CORNERS := slow typical fast
ABSTRACT_MODES := func shift

# Sign-off's extraction serves only where its run read this very layout, which its report names by hash
ABSTRACT_SIGNOFF ?= $(ROOT)/build/signoff/$(DESIGN)
ABSTRACT_REPORT := $(wildcard $(ABSTRACT_SIGNOFF)/report.json)
same_layout = python3 -c 'import hashlib, json, sys; \
	digest = hashlib.sha256(open(sys.argv[2], "rb").read()).hexdigest(); \
	sys.exit(digest not in json.load(open(sys.argv[1])).get("inputs", {}).values())' $(1) $(2)

$(ABSTRACT_DIR)/abstract.stamp: FORCE
	@test -n "$(ABSTRACT_SOURCE)" || { echo "abstract: no database to write from"; exit 1; }
	$(call stamp,$(ABSTRACT_SOURCE) $(ABSTRACT_REPORT) $(FLOW_DIR)/abstract.tcl $(FLOW_DIR)/common.tcl $(FLOW_DIR)/procs.tcl $(FLOW_DIR)/settings.tcl \
	  $(foreach mode,$(ABSTRACT_MODES),$(ROOT)/constraints/$(DESIGN)_$(mode)_views.sdc) $(TOOLS_DIR)/tools.mk,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS))

# $(call write_views,mode,file prefix[,LEF]): func and shift read their own constraints, and both reads the
# functional ones with the test pins left free
define write_views
	@spef_dir=; \
	if [ -n "$(ABSTRACT_REPORT)" ] && $(call same_layout,$(ABSTRACT_REPORT),$(basename $(ABSTRACT_SOURCE)).def); then \
	  spef_dir=$(ABSTRACT_SIGNOFF)/parasitics; \
	else echo "abstract: no sign-off extraction of $(basename $(ABSTRACT_SOURCE)).def, so each session extracts"; fi; \
	for corner in $(ABSTRACT_CORNERS); do \
	  case $$corner in slow) name=SS;; typical) name=TT;; fast) name=FF;; esac; \
	  TYPICAL_LIBS='$(TYPICAL_LIBS)' CORNER=$$corner SOURCE=$(ABSTRACT_SOURCE) \
	  VIEW_SDC=$(ROOT)/constraints/$(DESIGN)_$(if $(filter both,$(1)),func,$(1))_views.sdc TEST_PINS=$(if $(filter both,$(1)),free,held) \
	  LIB=$(2)_$$corner.lib SPEF=$${spef_dir:+$$spef_dir/$$name.spef} LEF=$(if $(3),$$([ $$corner = slow ] && echo $(3))) \
	    $(call PNR_RUN,$(FLOW_DIR)/abstract.tcl,$(2)_$$corner.log) > /dev/null \
	    || { tail -20 $(2)_$$corner.log; exit 1; }; \
	  grep '^abstract:' $(2)_$$corner.log; done
endef

# Views that the top and its sign-off read in both modes, and the LEF
ABSTRACT_FILES := $(ABSTRACT_DIR)/$(DESIGN).lef $(foreach corner,$(ABSTRACT_CORNERS),$(ABSTRACT_DIR)/$(DESIGN)_$(corner).lib)
$(ABSTRACT_FILES) &: $(ABSTRACT_DIR)/abstract.stamp
	$(call write_views,both,$(ABSTRACT_DIR)/$(DESIGN),$(ABSTRACT_DIR)/$(DESIGN).lef)

abstract: $(ABSTRACT_FILES)
.PHONY: abstract

# Views of each mode alone
define mode_views
$(foreach corner,$(ABSTRACT_CORNERS),$(ABSTRACT_DIR)/$(DESIGN)_$(1)_$(corner).lib) &: $(ABSTRACT_DIR)/abstract.stamp
	$$(call write_views,$(1),$(ABSTRACT_DIR)/$(DESIGN)_$(1))
endef
$(foreach mode,$(ABSTRACT_MODES),$(eval $(call mode_views,$(mode))))

abstract_modes: $(foreach mode,$(ABSTRACT_MODES),$(foreach corner,$(ABSTRACT_CORNERS),$(ABSTRACT_DIR)/$(DESIGN)_$(mode)_$(corner).lib))
.PHONY: abstract_modes

# Continuous integration through global placement
ci_place:
	$(FLOW_DIR)/ci_place.sh
.PHONY: ci_place

# Leave the default goal to the makefile that includes this one
.DEFAULT_GOAL :=
