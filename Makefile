# Sorgue-IBUF build

include flow/flow.mk
include checks/checks.mk
include eco/eco.mk
include checks/b0.mk

SIGNOFF_OUT := build/signoff
LEVELS := ibuf_pair sorgue_ibuf

.PHONY: all bench model ci check early help

all: place timing bench

help:
	@echo "make bench        run every testbench run on the RTL"
	@echo "make model        run the Murphi models and the reference model's self-test"
	@echo "make synth        synthesize the partition"
	@echo "make place        partition through global placement"
	@echo "make timing       placed partition timing at SS and FF"
	@echo "make check        what continuous integration runs"
	@echo "make early        sign-off constraint checks of both levels before routing"
	@echo "make signoff      every level to GDS, the four sign-off runs with --record, the own checks, the proofs and B0"
	@echo "make release      the release runs of both A0 levels, on the build that make signoff left"
	@echo "make own-checks   the project's own sign-off scripts (checks/README.rst)"
	@echo "make assertions-case  each RTL assertion on its faulted copy of the RTL"
	@echo "make crossing-walk    a one and a zero walked across every partition crossing of the top's RTL"
	@echo "make b0           revision B0: the ECO of both levels, both sign-off runs and the B0 checks (eco/README.rst)"
	@echo "make handoff      hand-off views of A0 and B0 at both levels in build/handoff"

# Testbench on the RTL
bench:
	tb/run.sh

# Murphi models and reference model
model:
	$(MAKE) -C model
	python3 model/ibuf_ref.py --self-test

# Sign-off constraint checks before routing: the partition on its placed DEF, the top on its netlist
early: $(BUILD_DIR)/5_place.odb
	signoff run signoff/ibuf_pair.toml --early $(BUILD_DIR)/5_place.def --out $(SIGNOFF_OUT)/ibuf_pair.early
	$(MAKE) -f flow/top.mk synth
	signoff run signoff/sorgue_ibuf.toml --early build/synth/sorgue_ibuf/sorgue_ibuf.v --out $(SIGNOFF_OUT)/sorgue_ibuf.early

# Continuous integration: the bench at both levels beside the partition's flow, then the early checks
CI_CHECKS := lock,design,bench,coverage,mutants
check:
	$(MAKE) -j 3 check-bench-ibuf_pair check-bench-sorgue_ibuf check-place
	$(MAKE) early
	$(MAKE) own-reset own-utilization own-reset-case own-utilization-case proofs proofs-case assertions-case \
	  crossing-walk crossing-walk-case
	@echo "check: pass"

check-bench-%:
	signoff run signoff/$*.toml --only $(CI_CHECKS) -j 4 --out $(SIGNOFF_OUT)/$*.ci

check-place:
	flow/ci_place.sh
	$(MAKE) -f flow/flow.mk floorplan_check_broken floorplan_check_tracks

.PHONY: check-place

ci:
	.ci/run

# Proof of the two-cycle paths into the core copy of the AXI reset, and its bad inputs
PROOF_DIR := build/proofs
PROOF_FILES := checks/proofs/reset_copy.sby checks/proofs/reset_copy_proof.sv checks/proofs/cells.sv \
  rtl/ibuf_clkdiv.sv rtl/ibuf_clkgate.sv
PROOF_CASES := reset_pipe_copy_every_edge reset_pipe_copy_in_core_reset
proofs: $(PROOF_FILES) rtl/ibuf_reset_pipe.sv
	@rm -rf $(PROOF_DIR)/reset_copy && mkdir -p $(PROOF_DIR)/reset_copy
	@cp $^ $(PROOF_DIR)/reset_copy/
	cd $(PROOF_DIR)/reset_copy && sby -f reset_copy.sby > sby.log 2>&1; status=$$?; tail -1 sby.log; exit $$status

proofs-case: $(PROOF_FILES) $(PROOF_CASES:%=tests/cases/%.sv)
	@for case in $(PROOF_CASES); do \
	  rm -rf $(PROOF_DIR)/$$case && mkdir -p $(PROOF_DIR)/$$case && \
	  cp $(PROOF_FILES) $(PROOF_DIR)/$$case/ && cp tests/cases/$$case.sv $(PROOF_DIR)/$$case/ibuf_reset_pipe.sv && \
	  (cd $(PROOF_DIR)/$$case && sby -f reset_copy.sby > sby.log 2>&1); status=$$?; \
	  grep -E "failed assertion" $(PROOF_DIR)/$$case/sby.log | sed "s/^.*failed/  failed/"; \
	  if [ $$status -eq 0 ]; then echo "proofs-case: the proof passed $$case"; exit 1; fi; \
	  echo "proofs-case: the proof failed on $$case, as it must"; \
	done

.PHONY: proofs proofs-case

# RTL assertions, each run on a copy of the RTL with a fault that must make it fail
assertions-case:
	tb/assertion_cases.sh

.PHONY: assertions-case

# Every level from its sources to GDS, the four sign-off runs with --record, the own checks, the proofs and B0.
# The steps run side by side where their inputs allow; a failed step is listed at the end, and the steps that
# need its output do not run. The partition's views and both B0 ECOs read sign-off's parasitics from runs of the
# parasitics check alone, so that they need not wait for a whole sign-off run. A sign-off run of the top holds
# over 23 GB and spends most of its time in DRC, about 10 core-hours on its 740 windows. Two top runs side by
# side ran out of 47 GB of memory, so the B0 top's run waits for the A0 top's, and each takes 12 cores. The release runs compare their figures with the record and
# take as long again: make release runs them on the build that make signoff left.
SIGNOFF_FAILED := build/signoff.failed
SIGNOFF_LOGS := build/signoff-logs
so_fail = echo $(1) >> $(SIGNOFF_FAILED)
# $(call so_run,config,out,cores,options,name): one sign-off run, its verdicts printed, a failure listed
so_run = signoff run signoff/$(1).toml $(4) -j $(3) --out $(2) > $(SIGNOFF_LOGS)/$(5).log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF)' $(SIGNOFF_LOGS)/$(5).log | tail -40; \
	[ $$status -eq 0 ] || $(call so_fail,$(5))
SIGNOFF_STEPS := so-pair so-top so-b0-pair-signoff so-b0-top-signoff so-own so-proofs so-b0-checks
RELEASE_STEPS := so-pair-release so-top-release

signoff:
	@mkdir -p $(SIGNOFF_LOGS) && rm -f $(SIGNOFF_FAILED) && touch $(SIGNOFF_FAILED)
	@$(MAKE) -k -j 8 $(SIGNOFF_STEPS) || true
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: failed: $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; exit 1; fi
	@echo "signoff: every level ran and passed"

release:
	@mkdir -p $(SIGNOFF_LOGS) && rm -f $(SIGNOFF_FAILED) && touch $(SIGNOFF_FAILED)
	@$(MAKE) -k -j 2 $(RELEASE_STEPS) || true
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "release: failed: $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; exit 1; fi
	@echo "release: both levels passed the release bars"

so-pair-layout:
	$(MAKE) gds && $(MAKE) -f flow/flow.mk eco || { $(call so_fail,partition-layout); exit 1; }

so-pair-parasitics: so-pair-layout
	@$(call so_run,ibuf_pair,$(SIGNOFF_OUT)/ibuf_pair.parasitics,2,--only parasitics,ibuf_pair-parasitics)

so-pair: so-pair-layout
	@$(call so_run,ibuf_pair,$(SIGNOFF_OUT)/ibuf_pair,6,--record,ibuf_pair)

so-pair-release:
	@$(call so_run,ibuf_pair,$(SIGNOFF_OUT)/ibuf_pair.release,4,--release,ibuf_pair-release)

so-views: so-pair-parasitics
	$(MAKE) abstract ABSTRACT_SIGNOFF=$(ROOT)/$(SIGNOFF_OUT)/ibuf_pair.parasitics || { $(call so_fail,partition-views); exit 1; }

so-top-layout: so-views
	$(MAKE) -f flow/top.mk final || { $(call so_fail,top-layout); exit 1; }

so-top-parasitics: so-top-layout
	@$(call so_run,sorgue_ibuf,$(SIGNOFF_OUT)/sorgue_ibuf.parasitics,2,--only parasitics,sorgue_ibuf-parasitics)

so-top: so-top-layout so-pair so-b0-pair-signoff
	@$(call so_run,sorgue_ibuf,$(SIGNOFF_OUT)/sorgue_ibuf,12,--record,sorgue_ibuf)

so-top-release:
	@$(call so_run,sorgue_ibuf,$(SIGNOFF_OUT)/sorgue_ibuf.release,11,--release,sorgue_ibuf-release)

so-b0-pair: so-pair-parasitics
	$(MAKE) b0-pair B0_PAIR_PARASITICS=$(ROOT)/$(SIGNOFF_OUT)/ibuf_pair.parasitics/parasitics \
	  || { $(call so_fail,partition-b0-layout); exit 1; }

so-b0-top: so-b0-pair so-top-parasitics
	$(MAKE) b0-top B0_TOP_PARASITICS=$(ROOT)/$(SIGNOFF_OUT)/sorgue_ibuf.parasitics/parasitics \
	  || { $(call so_fail,top-b0-layout); exit 1; }

so-b0-pair-signoff: so-b0-pair
	@$(call so_run,ibuf_pair_b0,build/so-pair-b0,4,--record,ibuf_pair_b0)

so-b0-top-signoff: so-b0-top so-pair so-b0-pair-signoff so-top
	@$(call so_run,sorgue_ibuf_b0,build/so-top-b0,12,--record,sorgue_ibuf_b0)

so-own: so-pair so-top
	$(MAKE) own-checks || $(call so_fail,own-checks)

so-proofs:
	$(MAKE) proofs || $(call so_fail,proofs)

so-b0-checks: so-b0-pair-signoff so-b0-top-signoff
	$(MAKE) b0-checks || $(call so_fail,b0-checks)

.PHONY: signoff release so-pair-layout so-pair so-views so-top-layout so-top so-pair-parasitics so-top-parasitics so-b0-pair so-b0-top $(SIGNOFF_STEPS) $(RELEASE_STEPS)

# Revision B0 on A0's layouts: the ECO of both levels, both sign-off runs and the B0 checks; failures are listed at the end
b0:
	@failed=""; \
	$(MAKE) b0-pair b0-top || failed="$$failed layout"; \
	signoff run signoff/ibuf_pair_b0.toml -j 4 --out build/so-pair-b0 || failed="$$failed ibuf_pair_b0"; \
	signoff run signoff/sorgue_ibuf_b0.toml -j 4 --out build/so-top-b0 || failed="$$failed sorgue_ibuf_b0"; \
	$(MAKE) b0-checks || failed="$$failed b0-checks"; \
	if [ -n "$$failed" ]; then echo "b0: failed:$$failed"; exit 1; fi; echo "b0: every level ran"

.PHONY: b0

# Layout pictures for the README, scaled from the pictures that flow/picture.tcl draws of each final DEF
pictures: doc/images/ibuf_pair.png doc/images/sorgue_ibuf.png

doc/images/ibuf_pair.png: build/ibuf_pair/final.png
	convert $< -resize 480x480 -colors 128 $@

doc/images/sorgue_ibuf.png: build/sorgue_ibuf/final.png
	convert $< -resize 720x720 -colors 128 $@

.PHONY: signoff pictures
