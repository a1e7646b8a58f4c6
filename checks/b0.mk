# Own checks of revision B0

ifndef B0_CHECKS_MK
B0_CHECKS_MK := 1

B0_CHECKS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
B0_CHECKS_GOAL := $(.DEFAULT_GOAL)

B0_CHECKS := b0-cells b0-equiv b0-hold-area b0-skew b0-flat-timing b0-edge-cuts
B0_CASES := $(addsuffix -case,$(B0_CHECKS))
.PHONY: b0-checks b0-cases $(B0_CHECKS) $(B0_CASES)

ifndef B0_ALONE

# Each target in a make of its own, as the A0 checks run, so that no rule of the flow rebuilds what a check reads
b0-checks b0-cases $(B0_CHECKS) $(B0_CASES):
	@$(MAKE) --no-print-directory -f $(B0_CHECKS_DIR)/b0.mk B0_ALONE=1 $@

else

ROOT := $(abspath $(B0_CHECKS_DIR)/..)
include $(ROOT)/tools/tools.mk
include $(ROOT)/flow/kit.mk

# Checks run on four threads
THREADS := 4
export PLATFORM_DIR

PARTITION := ibuf_pair
TOP := sorgue_ibuf
BUILD := $(ROOT)/build
B0_BUILD := $(BUILD)/checks/b0
CASES_DIR := $(ROOT)/tests/cases
RUN_CHECK := $(B0_CHECKS_DIR)/run_check.sh
CHECK_SECONDS ?= 1800
TAG := $(if $(CASE),_case)

# A0's layouts as the ECO starts from them, B0's as it leaves them, and B0's sign-off runs
A0_PARTITION := $(BUILD)/$(PARTITION)_eco
A0_TOP := $(BUILD)/$(TOP)
B0_PARTITION := $(BUILD)/$(PARTITION)_b0
B0_TOP := $(BUILD)/$(TOP)_b0
B0_PARTITION_SIGNOFF ?= $(BUILD)/so-pair-b0
B0_TOP_SIGNOFF ?= $(BUILD)/so-top-b0
B0_PARTITION_LIB := $(B0_PARTITION)/abstract/$(PARTITION)_slow.lib

# Each B0 check in turn, all of them whatever fails
b0-checks:
	@passed=0; failed=0; \
	for check in $(B0_CHECKS); do \
	  echo "b0-checks: $$check"; \
	  if $(MAKE) --no-print-directory -f $(B0_CHECKS_DIR)/b0.mk B0_ALONE=1 $$check; then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "b0-checks: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# Cells that the ECO moved in the partition, at most 3%, and flops at both levels, none added or removed
B0_CELL_LEVELS := $(PARTITION) $(A0_PARTITION)/final.odb $(B0_PARTITION)/final.odb 3 \
	$(TOP) $(A0_TOP)/final.odb $(B0_TOP)/final.odb none

b0-cells: $(filter %.odb,$(B0_CELL_LEVELS)) $(B0_CHECKS_DIR)/eco_cells.tcl
	@LEVELS="$(B0_CELL_LEVELS)" CASE=$(CASE) \
	  $(RUN_CHECK) eco_cells $(CHECK_SECONDS) $(B0_BUILD)/eco_cells$(TAG).log \
	  $(call PNR_RUN,$(B0_CHECKS_DIR)/eco_cells.tcl,$(B0_BUILD)/eco_cells$(TAG).pnr.log)

# Equivalence of each level's B0 netlist with its A0 netlist, register by register
# A case is a sed script that edits the B0 netlist before the job is written.
$(B0_BUILD)/equiv%/revised.v: FORCE
	@mkdir -p $(@D)
	@$(if $(CASE),sed -f $(CASE),cat) $(if $(filter _$(PARTITION)%,$*),$(B0_PARTITION),$(B0_TOP))/final.v > $@

# $(call b0_equiv,level,A0 netlist,libraries)
b0_equiv = $(EQUIV_NETLIST_JOB) $(B0_BUILD)/equiv_$(1)$(TAG) $(1) $(2) $(B0_BUILD)/equiv_$(1)$(TAG)/revised.v clk '$(3)' \
	  > $(B0_BUILD)/equiv_$(1)$(TAG).log 2>&1 \
	&& { $(call EQUIV_RUN,$$(realpath $(B0_BUILD)/equiv_$(1)$(TAG))) >> $(B0_BUILD)/equiv_$(1)$(TAG).log 2>&1; }

b0-equiv: $(A0_PARTITION)/final.v $(B0_PARTITION)/final.v $(A0_TOP)/final.v $(B0_TOP)/final.v $(B0_PARTITION_LIB) \
		$(B0_BUILD)/equiv_$(PARTITION)$(TAG)/revised.v $(B0_BUILD)/equiv_$(TOP)$(TAG)/revised.v
	@failed=0; \
	echo "b0_equiv: $(PARTITION), B0 netlist against A0's"; \
	if $(call b0_equiv,$(PARTITION),$(A0_PARTITION)/final.v,$(SLOW_LIBS)); then \
	  echo "b0_equiv: ok   $(PARTITION) equal to A0"; \
	else echo "b0_equiv: FAIL $(PARTITION) not proved equal to A0 (status $$?, log $(B0_BUILD)/equiv_$(PARTITION)$(TAG).log)"; failed=$$((failed + 1)); fi; \
	echo "b0_equiv: $(TOP), B0 netlist against A0's, the partitions as boxes"; \
	if $(call b0_equiv,$(TOP),$(A0_TOP)/final.v,$(SLOW_LIBS) $(B0_PARTITION_LIB)); then \
	  echo "b0_equiv: ok   $(TOP) equal to A0"; \
	else echo "b0_equiv: FAIL $(TOP) not proved equal to A0 (status $$?, log $(B0_BUILD)/equiv_$(TOP)$(TAG).log)"; failed=$$((failed + 1)); fi; \
	if [ $$failed -ne 0 ]; then echo "b0_equiv: FAIL at $$failed of 2 levels"; exit 1; fi; \
	echo "b0_equiv: PASS at both levels"

# The A0 checks of hold cells, skew and flat timing on the B0 layouts, with B0's constraints
B0_OVERRIDES := CHECKS_BUILD=$(B0_BUILD) \
	PARTITION_DATABASE=$(B0_PARTITION)/final.odb TOP_DATABASE=$(B0_TOP)/final.odb \
	FLAT_TOP_NETLIST=$(B0_TOP_SIGNOFF)/layout/final.v FLAT_PARTITION_NETLIST=$(B0_PARTITION_SIGNOFF)/layout/final.v \
	FLAT_SDC=$(ROOT)/eco/$(TOP)_b0_func.sdc FLAT_CLOCK_TREE=1 \
	'flat_spef=$$(B0_SPEF_$$(1))/$$(2).spef' \
	B0_SPEF_$(TOP)=$(B0_TOP_SIGNOFF)/parasitics B0_SPEF_$(PARTITION)=$(B0_PARTITION_SIGNOFF)/parasitics \
	EDGE_CUTS_GDS=$(B0_TOP)/final.gds

b0-hold-area b0-skew b0-flat-timing b0-edge-cuts b0-hold-area-case b0-skew-case b0-flat-timing-case b0-edge-cuts-case: b0-%:
	@$(MAKE) --no-print-directory -f $(B0_CHECKS_DIR)/checks.mk CHECKS_ALONE=1 own-$* $(B0_OVERRIDES)

# Bad inputs: each check must fail on each of its cases with the line that the case names
CASES_b0-cells := eco_cells_moved.tcl eco_cells_added_flop.tcl
CASES_b0-equiv := eco_equiv_or_for_and.sed

b0-cells-case b0-equiv-case: %-case:
	@mkdir -p $(B0_BUILD)
	@failed=0; \
	for file in $(addprefix $(CASES_DIR)/,$(CASES_$*)); do \
	  echo "$@: $$file"; \
	  expected=$$(sed -n 's/^# Expected: //p' $$file); \
	  if [ -z "$$expected" ]; then echo "$@: FAIL, $$file names no expected line"; failed=$$((failed + 1)); continue; fi; \
	  if $(MAKE) --no-print-directory -f $(B0_CHECKS_DIR)/b0.mk B0_ALONE=1 CASE=$$file $* > $(B0_BUILD)/$*-case.out 2>&1; then \
	    echo "$@: FAIL, the check passed $$file"; failed=$$((failed + 1)); \
	  elif grep -E "$$expected" $(B0_BUILD)/$*-case.out; then \
	    echo "$@: ok, the check failed on it as it must"; \
	  else \
	    tail -5 $(B0_BUILD)/$*-case.out; \
	    echo "$@: FAIL, the check failed, but with no line like '$$expected'"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "$@: FAIL"; exit 1; fi; \
	echo "$@: PASS"

b0-cases:
	@passed=0; failed=0; \
	for target in $(B0_CASES); do \
	  if $(MAKE) --no-print-directory -f $(B0_CHECKS_DIR)/b0.mk B0_ALONE=1 $$target; then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "b0-cases: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

.PHONY: FORCE
FORCE:

# A file of the flow or of the sign-off command that is not there yet
$(BUILD)/%:
	@echo "checks: $@ is missing; the B0 stage or its sign-off run has not written it yet"
	@exit 1

endif

.DEFAULT_GOAL := $(B0_CHECKS_GOAL)

endif
