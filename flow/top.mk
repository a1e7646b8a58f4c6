# Top-level synthesis, with the partitions as black boxes

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(FLOW_DIR)/..)
include $(ROOT)/tools/tools.mk
include $(FLOW_DIR)/kit.mk

.DELETE_ON_ERROR:
.PHONY: FORCE synth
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
