# Tool commands
# The rest of the build calls SYNTH_LEVEL, PNR_RUN, PNR_HOLD_OPTIONS, PNR_TREE_OPTIONS, EQUIV_JOB,
# EQUIV_NETLIST_JOB, EQUIV_RUN, SIM_RUN and SIM_NETLIST_RUN only.

ifndef TOOLS_MK
TOOLS_MK := 1

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Thread count of every run, pinned
THREADS := 8

SYNTH := gatesyn
PNR := laypnr
EQUIV := eqcheck

# Synthesis of one level
# The caller sets SYNTH_TOP, SYNTH_RTL, SYNTH_PARAMETERS, SYNTH_BLACKBOXES, SYNTH_RESETS, SYNTH_SDC,
# SYNTH_OUT, SYNTH_LIBS and SYNTH_LEFS.
SYNTH_EFFORT := high
SYNTH_DONT_USE := DFFHQx4* DFFLQ* DFFASRHQN* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*
SYNTH_LEVEL = SYNTH_TOP='$(SYNTH_TOP)' SYNTH_RTL='$(SYNTH_RTL)' SYNTH_PARAMETERS='$(SYNTH_PARAMETERS)' \
	SYNTH_BLACKBOXES='$(SYNTH_BLACKBOXES)' SYNTH_RESETS='$(SYNTH_RESETS)' \
	SYNTH_SDC='$(SYNTH_SDC)' SYNTH_SDC_DIR=/opt/signoff SYNTH_OUT='$(SYNTH_OUT)' \
	SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_LEFS='$(SYNTH_LEFS)' SYNTH_RC='$(SYNTH_RC)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_THREADS=$(THREADS) \
	$(SYNTH) $(TOOLS_DIR)/synth.tcl

# Cell count of a netlist: $(call SYNTH_COUNT,netlist,top,libraries,report)
SYNTH_COUNT = $(SYNTH) counts $(foreach lib,$(3),--lib $(lib)) --top $(2) -o $(4) $(1)

# Place and route: $(call PNR_RUN,script,log)
PNR_RUN = $(PNR) -exit -no_splash -threads $(THREADS) -log $(2) $(1)

# Options of hold repair beyond OpenROAD's: with a margin of 0 or more, the layout tool also pads ends that
# already meet it (RSZ-9495), which took the top from 6% to 11% of hold cells, and this option leaves them.
PNR_HOLD_OPTIONS := -hold_missed_only

# Options of the tree builder beyond OpenROAD's: it spends skew on the data paths unless -max_skew bounds it,
# and one AXI4-Lite branch of the top to a relay came out 130 ps after the rest of its tree.
PNR_TREE_OPTIONS := -max_skew 20

# Equivalence of a netlist with the RTL: $(call EQUIV_RUN,folder)
# The folder holds rtl/, net/ and job.yaml, written by EQUIV_JOB.
EQUIV_JOB = $(TOOLS_DIR)/equiv_job.sh

# Equivalence of a changed netlist with the one it was changed from, written by EQUIV_NETLIST_JOB and run by EQUIV_RUN
EQUIV_NETLIST_JOB = $(TOOLS_DIR)/equiv_netlists.sh
EQUIV_RUN = cd $(1) && $(EQUIV) --config job.yaml

# Four-state simulation, compiled and run at once: $(call SIM_RUN,top,files and plusargs,include folder)
SIM := poppy
SIM_RUN = $(SIM) sim --threads $(THREADS) --build-threads $(THREADS) --top $(1) $(if $(3),-I $(3)) $(2)

# The same for a netlist of kit cells, with their path delays and timing checks off
SIM_NETLIST_RUN = $(call SIM_RUN,$(1),-nospecify $(2),$(3))

endif
