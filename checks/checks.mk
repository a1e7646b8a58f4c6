# Own sign-off checks

ifndef CHECKS_MK
CHECKS_MK := 1

CHECKS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CHECKS_GOAL := $(.DEFAULT_GOAL)

OWN_CHECKS := own-utilization own-slvt own-hold-area own-channels own-skew own-flat-timing own-reset own-scan own-ir \
	own-crossing-walk own-edge-cuts
OWN_CASES := $(addsuffix -case,$(OWN_CHECKS))
.PHONY: own-checks own-cases $(OWN_CHECKS) $(OWN_CASES) cell-counts cell-counts-case crossing-walk crossing-walk-case

ifndef CHECKS_ALONE

# Run each target in a make of its own. The flow's rules would otherwise rebuild a database that a check reads,
# where a check must take the files as they stand and fail by name on one that is missing.
own-checks own-cases $(OWN_CHECKS) $(OWN_CASES) cell-counts cell-counts-case crossing-walk crossing-walk-case:
	@$(MAKE) --no-print-directory -f $(CHECKS_DIR)/checks.mk CHECKS_ALONE=1 $@

else

ROOT := $(abspath $(CHECKS_DIR)/..)
include $(ROOT)/tools/tools.mk
include $(ROOT)/flow/kit.mk

# Checks run on four threads
THREADS := 4
export PLATFORM_DIR

PARTITION := ibuf_pair
TOP := sorgue_ibuf
BUILD := $(ROOT)/build
CHECKS_BUILD := $(BUILD)/checks
PARTITION_DIR := $(BUILD)/$(PARTITION)
TOP_DIR := $(BUILD)/$(TOP)
CASES_DIR := $(ROOT)/tests/cases
RUN_CHECK := $(CHECKS_DIR)/run_check.sh
CHECK_SECONDS ?= 1800

# Stages read: each level's database, the placed top, the stitched netlists, and the flat design's source
# (signoff, or a stage of the flow whose netlists have no parasitics)
CHECK_STAGE ?= final
PARTITION_STAGE ?= $(CHECK_STAGE)
TOP_STAGE ?= $(CHECK_STAGE)
CHANNEL_STAGE ?= 5_place
SCAN_STAGE ?= 5_place
FLAT_SOURCE ?= signoff

# Logs of a case run stand apart
TAG := $(if $(CASE),_case)

# Each check in turn, all of them whatever fails
own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  echo "own-checks: $$check"; \
	  if $(MAKE) --no-print-directory -f $(CHECKS_DIR)/checks.mk CHECKS_ALONE=1 $$check; then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "own-checks: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# Utilization of the partition
# The 54% target sizes the core at placement, so the check reads the placed database.
PARTITION_DATABASE := $(PARTITION_DIR)/$(PARTITION_STAGE).odb
PLACED_DATABASE := $(PARTITION_DIR)/5_place.odb
TOP_DATABASE := $(TOP_DIR)/$(TOP_STAGE).odb

own-utilization: $(PLACED_DATABASE) $(CHECKS_DIR)/utilization.tcl
	@DATABASE=$(PLACED_DATABASE) CASE=$(CASE) \
	  $(RUN_CHECK) utilization $(CHECK_SECONDS) $(CHECKS_BUILD)/utilization$(TAG).log \
	  $(call PNR_RUN,$(CHECKS_DIR)/utilization.tcl,$(CHECKS_BUILD)/utilization$(TAG).pnr.log)

# SLVT share at each level and over the design
own-slvt: $(PARTITION_DATABASE) $(TOP_DATABASE) $(CHECKS_DIR)/vt_share.tcl
	@PARTITION=$(PARTITION) TOP=$(TOP) PARTITION_DATABASE=$(PARTITION_DATABASE) TOP_DATABASE=$(TOP_DATABASE) CASE=$(CASE) \
	  $(RUN_CHECK) vt_share $(CHECK_SECONDS) $(CHECKS_BUILD)/vt_share$(TAG).log \
	  $(call PNR_RUN,$(CHECKS_DIR)/vt_share.tcl,$(CHECKS_BUILD)/vt_share$(TAG).pnr.log)

# Placed cells of each level by kind, for the size table of the specification
cell-counts: $(PARTITION_DATABASE) $(TOP_DATABASE) $(CHECKS_DIR)/cell_counts.tcl
	@mkdir -p $(CHECKS_BUILD)
	@LEVELS="$(PARTITION) $(PARTITION_DATABASE) $(TOP) $(TOP_DATABASE)" CASE=$(CASE) \
	  $(call PNR_RUN,$(CHECKS_DIR)/cell_counts.tcl,$(CHECKS_BUILD)/cell_counts$(TAG).pnr.log) > /dev/null; \
	  status=$$?; grep '^cell_counts:' $(CHECKS_BUILD)/cell_counts$(TAG).pnr.log; exit $$status

# The count must stop on a cell that no rule names
cell-counts-case:
	@if $(MAKE) --no-print-directory -f $(CHECKS_DIR)/checks.mk CHECKS_ALONE=1 cell-counts \
	    CASE=$(CASES_DIR)/cell_counts_unnamed.tcl; then \
	  echo "cell-counts-case: the count passed a cell that no rule names"; exit 1; fi; \
	  echo "cell-counts-case: the count stopped, as it must"

# Hold repair cells at each level
own-hold-area: $(PARTITION_DATABASE) $(TOP_DATABASE) $(CHECKS_DIR)/hold_area.tcl
	@LEVELS="$(PARTITION) $(PARTITION_DATABASE) $(TOP) $(TOP_DATABASE)" CASE=$(CASE) \
	  $(RUN_CHECK) hold_area $(CHECK_SECONDS) $(CHECKS_BUILD)/hold_area$(TAG).log \
	  $(call PNR_RUN,$(CHECKS_DIR)/hold_area.tcl,$(CHECKS_BUILD)/hold_area$(TAG).pnr.log)

# Channels between the partitions of the placed top
CHANNEL_DATABASE := $(TOP_DIR)/$(CHANNEL_STAGE).odb

own-channels: $(CHANNEL_DATABASE) $(CHECKS_DIR)/channels.tcl
	@DATABASE=$(CHANNEL_DATABASE) PARTITION=$(PARTITION) CASE=$(CASE) \
	  $(RUN_CHECK) channels $(CHECK_SECONDS) $(CHECKS_BUILD)/channels$(TAG).log \
	  $(call PNR_RUN,$(CHECKS_DIR)/channels.tcl,$(CHECKS_BUILD)/channels$(TAG).pnr.log)

# Flat design: the sign-off command's netlists and parasitics of each level, or a stage of the flow
ifeq ($(FLAT_SOURCE),signoff)
FLAT_TOP_NETLIST := $(BUILD)/signoff/$(TOP)/layout/final.v
FLAT_PARTITION_NETLIST := $(BUILD)/signoff/$(PARTITION)/layout/final.v
flat_spef = $(BUILD)/signoff/$(1)/parasitics/$(2).spef
FLAT_CLOCK_TREE := 1
else
FLAT_TOP_NETLIST := $(TOP_DIR)/$(FLAT_SOURCE).v
FLAT_PARTITION_NETLIST := $(PARTITION_DIR)/$(FLAT_SOURCE).v
flat_spef =
FLAT_CLOCK_TREE := $(if $(filter 1_% 2_% 3_% 4_% 5_%,$(FLAT_SOURCE)),0,1)
endif
FLAT_SDC := $(ROOT)/constraints/$(TOP)_func.sdc
FLAT_INPUTS := $(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST) $(FLAT_SDC) $(SLOW_LIBS) $(FAST_LIBS) \
	$(foreach level,$(TOP) $(PARTITION),$(foreach corner,SS FF,$(call flat_spef,$(level),$(corner)))) \
	$(CHECKS_DIR)/flat_design.tcl

# $(call flat_run,check,corner,corner name,libraries)
flat_run = CORNER=$(2) LIBS='$(4)' TOP=$(TOP) PARTITION=$(PARTITION) MEMORIES='$(MACROS)' \
	TOP_NETLIST=$(FLAT_TOP_NETLIST) PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
	TOP_SPEF=$(call flat_spef,$(TOP),$(3)) PARTITION_SPEF=$(call flat_spef,$(PARTITION),$(3)) \
	SDC=$(FLAT_SDC) CLOCK_TREE=$(FLAT_CLOCK_TREE) CASE=$(CASE) REPORT=$(CHECKS_BUILD)/$(1)_$(2)$(TAG).txt \
	$(RUN_CHECK) $(1) $(CHECK_SECONDS) $(CHECKS_BUILD)/$(1)_$(2)$(TAG).log \
	$(call PNR_RUN,$(CHECKS_DIR)/$(1).tcl,$(CHECKS_BUILD)/$(1)_$(2)$(TAG).pnr.log)

# Clock skew through the hierarchy at both corners
own-skew: $(FLAT_INPUTS) $(CHECKS_DIR)/flat_skew.tcl
	@failed=0; \
	$(call flat_run,flat_skew,slow,SS,$(SLOW_LIBS)) || failed=$$((failed + 1)); \
	$(call flat_run,flat_skew,fast,FF,$(FAST_LIBS)) || failed=$$((failed + 1)); \
	if [ $$failed -ne 0 ]; then echo "flat_skew: FAIL at $$failed of 2 corners"; exit 1; fi; \
	echo "flat_skew: PASS at both corners"

# Flat timing: setup at SS, hold at FF
own-flat-timing: $(FLAT_INPUTS) $(CHECKS_DIR)/flat_timing.tcl
	@failed=0; \
	$(call flat_run,flat_timing,slow,SS,$(SLOW_LIBS)) || failed=$$((failed + 1)); \
	$(call flat_run,flat_timing,fast,FF,$(FAST_LIBS)) || failed=$$((failed + 1)); \
	if [ $$failed -ne 0 ]; then echo "flat_timing: FAIL at $$failed of 2 corners"; exit 1; fi; \
	echo "flat_timing: PASS, setup at SS and hold at FF"

# Four-state reset of the top's RTL, released in each order
design_files = $(addprefix $(ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(ROOT)/designs/$(1).json'))['files']))"))
RESET_RTL := $(call design_files,$(TOP)) $(wildcard $(ROOT)/rtl/macros/*.sv)
RESET_CASE_MODULE := $(basename $(patsubst reset_%,%,$(notdir $(CASE))))
RESET_CASE_RTL := $(if $(CASE),$(patsubst $(ROOT)/rtl/$(RESET_CASE_MODULE).sv,$(CASE),$(RESET_RTL)))
RESET_ORDERS := together core_first axil_first

own-reset: $(RESET_RTL) $(CHECKS_DIR)/reset_tb.sv
	@failed=0; \
	for order in $(RESET_ORDERS); do \
	  $(RUN_CHECK) reset $(CHECK_SECONDS) $(CHECKS_BUILD)/reset_$$order$(TAG).log \
	    $(call SIM_RUN,reset_tb,$(or $(RESET_CASE_RTL),$(RESET_RTL)) $(CHECKS_DIR)/reset_tb.sv +order=$$order) \
	    || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "reset: FAIL in $$failed of $(words $(RESET_ORDERS)) release orders"; exit 1; fi; \
	echo "reset: PASS in $(words $(RESET_ORDERS)) release orders"

# Kit cell models for each threshold voltage, renamed from the RVT ones, which alone the kit ships
CELL_MODEL_DIR := $(CHECKS_BUILD)/cells
CELL_MODEL_SOURCES := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) $(PLATFORM_DIR)/verilog/stdcell/empty.v

$(CELL_MODEL_DIR)/models.f: $(CELL_MODEL_SOURCES)
	@test -n "$(filter asap7sc7p5t_%,$(notdir $(CELL_MODEL_SOURCES)))" || { echo "scan: no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@mkdir -p $(@D)
	@rm -f $(@D)/*.v
	@for source in $(CELL_MODEL_SOURCES); do \
	  cp $$source $(@D)/; \
	  for flavour in L SL; do \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$flavour'/g' $$source > $(@D)/$$(basename $$source .v)_$$flavour.v; \
	  done; \
	done
	@ls $(@D)/*.v > $@
	@echo "scan: cell models for RVT, LVT and SLVT in $(@D)"

# Scan shift through every chain: the partition alone, then the top with every copy
SCAN_PARTITION_NETLIST := $(PARTITION_DIR)/$(SCAN_STAGE).v
SCAN_TOP_NETLIST := $(TOP_DIR)/$(SCAN_STAGE).v
MACRO_MODELS := $(foreach macro,$(MACROS),$(ROOT)/rtl/macros/$(macro).sv)

# $(call scan_run,level,netlists)
scan_run = TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(MACRO_LEFS)' LIBS='$(SLOW_LIBS)' \
	  SDC=$(ROOT)/constraints/$(1)_func.sdc NETLISTS='$(2)' TOP=$(1) \
	  OUT=$(CHECKS_BUILD)/scan_$(1)$(TAG) CASE=$(CASE) \
	  $(RUN_CHECK) scan_chains $(CHECK_SECONDS) $(CHECKS_BUILD)/scan_chains_$(1)$(TAG).log \
	  $(call PNR_RUN,$(CHECKS_DIR)/scan_chains.tcl,$(CHECKS_BUILD)/scan_chains_$(1)$(TAG).pnr.log) \
	&& $(RUN_CHECK) scan_shift $(CHECK_SECONDS) $(CHECKS_BUILD)/scan_shift_$(1)$(TAG).log \
	  $(call SIM_NETLIST_RUN,scan_shift_tb,$(CHECKS_DIR)/scan_shift_tb.sv \
	    $$(cat $(CHECKS_BUILD)/scan_$(1)$(TAG)/netlists.f) $(MACRO_MODELS) $$(cat $(CELL_MODEL_DIR)/models.f),$(CHECKS_BUILD)/scan_$(1)$(TAG))

own-scan: $(SCAN_PARTITION_NETLIST) $(SCAN_TOP_NETLIST) $(CELL_MODEL_DIR)/models.f $(MACRO_MODELS) \
		$(ROOT)/constraints/$(PARTITION)_func.sdc $(ROOT)/constraints/$(TOP)_func.sdc \
		$(CHECKS_DIR)/scan_chains.tcl $(CHECKS_DIR)/scan_shift_tb.sv
	@failed=0; \
	$(call scan_run,$(PARTITION),$(SCAN_PARTITION_NETLIST)) || failed=$$((failed + 1)); \
	$(call scan_run,$(TOP),$(SCAN_TOP_NETLIST) $(SCAN_PARTITION_NETLIST)) || failed=$$((failed + 1)); \
	if [ $$failed -ne 0 ]; then echo "scan: FAIL at $$failed of 2 levels"; exit 1; fi; \
	echo "scan: PASS at both levels"

# Walk a one and a zero across every partition crossing of the top, on the RTL or on the routed netlists.
# A case is a sed script, applied to a copy of the top's RTL or netlist, that must change it.
WALK_SECONDS ?= 300
WALK_TB := $(CHECKS_DIR)/crossing_walk_tb.sv
WALK_RTL := $(call design_files,$(TOP)) $(wildcard $(ROOT)/rtl/macros/*.sv)
WALK_TOP_NETLIST ?= $(TOP_DIR)/final.v
WALK_PARTITION_NETLIST ?= $(BUILD)/$(PARTITION)_eco/final.v
WALK_CASE_DIR := $(CHECKS_BUILD)/crossing_walk_case

# $(call walk_edit,source,copy): the case's copy of a source
walk_edit = mkdir -p $(WALK_CASE_DIR) && sed -f $(CASE) $(1) > $(2) || exit 1; \
	if cmp -s $(1) $(2); then echo "crossing_walk: FAIL, $(notdir $(CASE)) changes nothing in $(1)"; exit 1; fi

crossing-walk: $(WALK_RTL) $(WALK_TB)
	@rtl="$(WALK_RTL)"; \
	if [ -n "$(CASE)" ]; then \
	  $(call walk_edit,$(ROOT)/rtl/$(TOP).sv,$(WALK_CASE_DIR)/$(TOP).sv); \
	  rtl="$(patsubst $(ROOT)/rtl/$(TOP).sv,$(WALK_CASE_DIR)/$(TOP).sv,$(WALK_RTL))"; \
	fi; \
	$(RUN_CHECK) crossing_walk $(WALK_SECONDS) $(CHECKS_BUILD)/crossing_walk$(TAG).log \
	  $(call SIM_RUN,crossing_walk_tb,$$rtl $(WALK_TB))

own-crossing-walk: $(WALK_TOP_NETLIST) $(WALK_PARTITION_NETLIST) $(CELL_MODEL_DIR)/models.f $(MACRO_MODELS) $(WALK_TB)
	@top=$(WALK_TOP_NETLIST); \
	if [ -n "$(CASE)" ]; then \
	  $(call walk_edit,$(WALK_TOP_NETLIST),$(WALK_CASE_DIR)/$(TOP).v); \
	  top=$(WALK_CASE_DIR)/$(TOP).v; \
	fi; \
	$(RUN_CHECK) crossing_walk $(CHECK_SECONDS) $(CHECKS_BUILD)/crossing_walk_netlist$(TAG).log \
	  $(call SIM_NETLIST_RUN,crossing_walk_tb,$(WALK_TB) $$top $(WALK_PARTITION_NETLIST) $(MACRO_MODELS) \
	    $$(cat $(CELL_MODEL_DIR)/models.f))

# The walk must fail on its RTL case with the line that the case names
WALK_RTL_CASE := crossing_walk_credit_swap.sed

crossing-walk-case:
	@mkdir -p $(CHECKS_BUILD)
	@expected=$$(sed -n 's/^# Expected: //p' $(CASES_DIR)/$(WALK_RTL_CASE)); \
	if $(MAKE) --no-print-directory -f $(CHECKS_DIR)/checks.mk CHECKS_ALONE=1 crossing-walk CASE=$(CASES_DIR)/$(WALK_RTL_CASE) \
	    > $(CHECKS_BUILD)/crossing-walk-case.out 2>&1; then \
	  echo "crossing-walk-case: FAIL, the walk passed $(WALK_RTL_CASE)"; exit 1; \
	elif [ -n "$$expected" ] && grep -q -E "$$expected" $(CHECKS_BUILD)/crossing-walk-case.out; then \
	  grep -E "$$expected" $(CHECKS_BUILD)/crossing-walk-case.out | head -3; \
	  echo "crossing-walk-case: PASS, the walk failed on $(WALK_RTL_CASE) as it must"; \
	else \
	  tail -5 $(CHECKS_BUILD)/crossing-walk-case.out; \
	  echo "crossing-walk-case: FAIL, the walk failed, but with no line like '$$expected'"; exit 1; \
	fi

# Static IR drop of the top on the sign-off run's layout and power, each partition drawing its own run's power
# evenly along its supply pins
IR_RUN ?= $(BUILD)/signoff/$(TOP)
IR_DEF := $(IR_RUN)/layout/final.def
IR_POWER := $(IR_RUN)/power/instances.tsv
IR_PARTITION_REPORT := $(BUILD)/signoff/$(PARTITION)/report.json
IR_PARTITION_LEF := $(TOP_DIR)/$(PARTITION).lef

own-ir: $(IR_DEF) $(IR_POWER) $(IR_PARTITION_REPORT) $(IR_PARTITION_LEF) $(CHECKS_DIR)/top_ir.tcl
	@TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' PARTITION_LEF=$(IR_PARTITION_LEF) PARTITION=$(PARTITION) \
	  DEF=$(IR_DEF) POWER=$(IR_POWER) PARTITION_REPORT=$(IR_PARTITION_REPORT) \
	  LIMITS=$(ROOT)/signoff/$(TOP).limits.toml SUPPLY_LIB=$(firstword $(filter %.lib,$(call corner_libs,SS))) \
	  OUT=$(CHECKS_BUILD)/top_ir$(TAG) CASE=$(CASE) \
	  $(RUN_CHECK) top_ir $(CHECK_SECONDS) $(CHECKS_BUILD)/top_ir$(TAG).log \
	  $(call PNR_RUN,$(CHECKS_DIR)/top_ir.tcl,$(CHECKS_BUILD)/top_ir$(TAG).pnr.log)

# Cuts of the top within spacing of a partition's cuts, over and beside every copy on the die
EDGE_CUTS_GDS ?= $(TOP_DIR)/final.gds

own-edge-cuts: $(EDGE_CUTS_GDS) $(CHECKS_DIR)/edge_cuts.py
	@CASE=$(CASE) $(RUN_CHECK) edge_cuts $(CHECK_SECONDS) $(CHECKS_BUILD)/edge_cuts$(TAG).log \
	  $(PYTHON_EXE) $(CHECKS_DIR)/edge_cuts.py $(EDGE_CUTS_GDS) $(PARTITION)

# Bad inputs: each check must fail on each of its cases with the line that the case names
CASES_own-utilization := utilization_no_link_rams.tcl
CASES_own-slvt := slvt_swapped.tcl
CASES_own-hold-area := hold_area_padded.tcl
CASES_own-channels := channels_wide.tcl
CASES_own-skew := skew_late_copy.tcl
CASES_own-flat-timing := flat_timing_late_egress.tcl flat_timing_fast_ingress.tcl
CASES_own-reset := reset_ibuf_crd.sv
CASES_own-scan := scan_broken_chain.tcl scan_open_enable.tcl scan_tree_step.tcl
CASES_own-ir := ir_middle_column.tcl
CASES_own-crossing-walk := crossing_walk_netlist_swap.sed
CASES_own-edge-cuts := edge_cuts_beside_cut.py

$(OWN_CASES): %-case:
	@mkdir -p $(CHECKS_BUILD)
	@failed=0; \
	for file in $(addprefix $(CASES_DIR)/,$(CASES_$*)); do \
	  echo "$@: $$file"; \
	  expected=$$(sed -n 's/^\(#\|\/\/\) Expected: //p' $$file); \
	  if [ -z "$$expected" ]; then echo "$@: FAIL, $$file names no expected line"; failed=$$((failed + 1)); continue; fi; \
	  if $(MAKE) --no-print-directory -f $(CHECKS_DIR)/checks.mk CHECKS_ALONE=1 CASE=$$file $* \
	      > $(CHECKS_BUILD)/$*-case.out 2>&1; then \
	    echo "$@: FAIL, the check passed $$file"; failed=$$((failed + 1)); \
	  elif grep -E "$$expected" $(CHECKS_BUILD)/$*-case.out; then \
	    echo "$@: ok, the check failed on it as it must"; \
	  else \
	    tail -5 $(CHECKS_BUILD)/$*-case.out; \
	    echo "$@: FAIL, the check failed, but with no line like '$$expected'"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "$@: FAIL"; exit 1; fi; \
	echo "$@: PASS"

own-cases:
	@passed=0; failed=0; \
	for target in $(OWN_CASES); do \
	  if $(MAKE) --no-print-directory -f $(CHECKS_DIR)/checks.mk CHECKS_ALONE=1 $$target; then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "own-cases: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# A file of the flow or of the sign-off command that is not there yet
$(BUILD)/%:
	@echo "checks: $@ is missing; the flow or the sign-off run has not written it yet"
	@exit 1

endif

.DEFAULT_GOAL := $(CHECKS_GOAL)

endif
