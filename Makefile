# Bield-EVB build, test and sign-off

SHELL := /bin/bash
THREADS ?= 8
LINK_FIFO_DEPTH ?= 2
export THREADS LINK_FIFO_DEPTH

.PHONY: all test ci bench mutants early model cases signoff ir-mbist clean

all: place

# TESTS
test ci:
	bash scripts/ci.sh

bench:
	signoff run signoff/bield.toml --only lock,design,bench

mutants:
	signoff run signoff/bield.toml --only lock,design,bench,mutants

early: build/bield/placed.odb
	signoff run signoff/bield.toml --early build/bield/placed.odb

# MODELS
model:
	$(MAKE) -C model model

cases:
	python3 model/gen_cases.py

# FLOW
include flow/flow.mk
include flow/release.mk

# SIGN-OFF
# Builds every stage to the merged GDS, runs the own layout checks and signs
# off, recording the figures in runs/signoff.csv. MBIST and scan on the
# annotated final netlist run beside the sign-off, into logs/annotated.log.
# Every step runs, so one pass shows every miss, and the target fails if any
# did.
signoff:
	$(MAKE) final
	status=0; \
	signoff run signoff/bield.toml -j $(THREADS) --record > $(BUILD)/logs/signoff.log 2>&1 & release=$$!; \
	( failed=0; for check in bench scan completeness faults; do $(MAKE) annotated-$$check || failed=1; done; \
	  $(MAKE) stuck-at || failed=1; \
	  exit $$failed ) > $(BUILD)/logs/annotated.log 2>&1 & annotated=$$!; \
	$(MAKE) check-layout || status=1; \
	$(MAKE) check-floorplan CHECK_STAGE=final || status=1; \
	$(MAKE) scan-check SCAN_DB=build/bield/final.odb || status=1; \
	$(MAKE) reset-check RESET_NETLIST=build/bield/final.odb || status=1; \
	$(MAKE) readout-margins || status=1; \
	$(MAKE) endpoint-slack || status=1; \
	$(MAKE) views || status=1; \
	$(MAKE) ir-mbist || status=1; \
	wait $$release || status=1; \
	tail -3 $(BUILD)/logs/signoff.log; \
	wait $$annotated || status=1; \
	grep -E 'PASS|FAIL|differ' $(BUILD)/logs/annotated.log | tail -30; \
	exit $$status

# SECOND IR LOAD
# MBIST on all ten macros, against the workload that sign-off's own power run
# uses. The heavier of the two is the default in the [vars] of signoff/bield.toml.
ir-mbist: $(BUILD)/final.odb $(BUILD)/final.gds
	signoff run signoff/bield.toml -j $(THREADS) --only power,ir -D ir_load=test=mbist -D ir_mode=mbist \
	  --out build/signoff/ir_mbist

clean:
	rm -rf build/bield build/signoff build/model

# OWN CHECKS
# RESET_NETLIST may name a gate-level netlist of bield_top, or a database such as
# build/bield/final.odb from which the netlist is written first.
RESET_NETLIST ?=
RESET_FAULT_DIR ?= /tmp/bield_reset_fault

.PHONY: reset-check reset-check-fault

reset-check:
	bash scripts/reset_xcheck.sh $(if $(RESET_NETLIST),--netlist $(RESET_NETLIST))

# Each copy of the RTL loses one reset in the readout and must fail the check.
reset-check-fault:
	for flop in output_valid read_pointer; do \
	  copy=$(RESET_FAULT_DIR)/$$flop; \
	  rm -rf $$copy && mkdir -p $$copy && cp rtl/*.v $$copy/ && \
	  sed -i "/^ *$$flop <= [0-9]*'[bd]0*;/d" $$copy/readout.v && \
	  ! cmp -s rtl/readout.v $$copy/readout.v && \
	  ! bash scripts/reset_xcheck.sh --rtl $$copy --work $$copy/sim && \
	  grep -q '^reset check FAIL' $$copy/sim/sim.log || exit 1; \
	done

# MUTANT EQUIVALENCE
# The three survivors that the mutation check calls equivalent, proved against
# the original regfile and bank wrapper. A bit stuck at 1 and a wrong reset
# value of check_pending instead must each give a counterexample.
MUTANT_FAULT_DIR ?= /tmp/bield_mutant_fault
.PHONY: mutant-equiv mutant-equiv-fault

mutant-equiv:
	bash scripts/mutant_equiv.sh

mutant-equiv-fault:
	set -o pipefail; ! bash scripts/mutant_equiv.sh --fault --work $(MUTANT_FAULT_DIR) | tee $(MUTANT_FAULT_DIR).log
	grep -q '^fault_stuck_at_1: counterexample' $(MUTANT_FAULT_DIR).log
	grep -q '^fault_check_pending: counterexample' $(MUTANT_FAULT_DIR).log

# MEMORY FAULTS
# MBIST against faults bound into the kit's SRAM models. Sign-off's design check
# refuses the bind lines, so this runs beside it. MBIST_TEST names another run.
MBIST_TEST ?= mbist_faults
MBIST_FAULT_DIR ?= /tmp/bield_mbist_fault
.PHONY: mbist-faults mbist-faults-fault

mbist-faults:
	bash scripts/mbist_faults.sh --test $(MBIST_TEST)

# Without the fault modules no macro takes fault 1, and with fault 3 moved to the
# readout FIFO MBIST flags the wrong macro. Both builds must fail.
mbist-faults-fault:
	mkdir -p $(MBIST_FAULT_DIR)
	set -o pipefail; ! bash scripts/mbist_faults.sh --fault none --work $(MBIST_FAULT_DIR)/none | tee $(MBIST_FAULT_DIR)/none.log
	grep -q '^BENCH FAIL memory fault 1 is taken by 0 macros' $(MBIST_FAULT_DIR)/none.log
	set -o pipefail; ! bash scripts/mbist_faults.sh --fault moved --work $(MBIST_FAULT_DIR)/moved | tee $(MBIST_FAULT_DIR)/moved.log
	grep -q '^BENCH FAIL register 0x05 reads 0x0200, expected 0x0100' $(MBIST_FAULT_DIR)/moved.log

# FINAL NETLIST WITH ITS TIMING
# MBIST and scan on the final netlist in Icarus, with SDF from the extracted
# parasitics, at the slow and fast corners; the scan responses are predicted
# by a zero-delay run of the synthesized netlist. Completeness counts the
# flops on the chains.
ANNOTATED_WORK ?= $(BUILD)/annotated
ANNOTATED_TEST ?= mbist
ANNOTATED = python3 scripts/annotated_sim.py --db $(BUILD)/final.odb
.PHONY: annotated-bench annotated-scan annotated-completeness annotated-fault
.PHONY: annotated-faults annotated-faults-fault

annotated-bench: $(BUILD)/final.odb
	$(ANNOTATED) --work $(ANNOTATED_WORK) bench --test $(ANNOTATED_TEST)

annotated-scan: $(BUILD)/final.odb $(BUILD)/synth.v
	$(ANNOTATED) --work $(ANNOTATED_WORK) scan

annotated-completeness: $(BUILD)/final.odb
	$(ANNOTATED) --work $(ANNOTATED_WORK) completeness

# A wrong expected register value, one flipped scan bit and a renamed chain
# flop must each fail.
annotated-fault: $(BUILD)/final.odb
	rm -rf $(ANNOTATED_WORK)_fault && mkdir -p $(ANNOTATED_WORK)_fault/cases && cp -r tests/cases/mbist $(ANNOTATED_WORK)_fault/cases/
	sed -i 's/^00068b0200040003002f0000$$/00068b0200040002002f0000/' $(ANNOTATED_WORK)_fault/cases/mbist/actions.mem
	! $(ANNOTATED) --work $(ANNOTATED_WORK)_fault bench --test mbist --corner fast --cases $(ANNOTATED_WORK)_fault/cases
	! $(ANNOTATED) --work $(ANNOTATED_WORK)_fault scan --corner slow --flip-expected 0
	awk 'NR == 2 { print $$1, "no_such_flop"; next } { print }' $(SCAN_CHAINS) > $(ANNOTATED_WORK)_fault/chains.txt
	! $(ANNOTATED) --work $(ANNOTATED_WORK)_fault completeness --chains $(ANNOTATED_WORK)_fault/chains.txt

# The six memory faults on the same final netlist, built with Verilator and
# the kit's models as in mbist-faults, without SDF. Fault 3 moved to the
# readout FIFO must fail as it does on the RTL.
annotated-faults: $(BUILD)/final.odb
	bash scripts/mbist_faults.sh --netlist $(BUILD)/final.odb --work $(ANNOTATED_WORK)/faults

annotated-faults-fault: $(BUILD)/final.odb
	mkdir -p $(ANNOTATED_WORK)
	set -o pipefail; ! bash scripts/mbist_faults.sh --netlist $(BUILD)/final.odb --fault moved \
	  --work $(ANNOTATED_WORK)/faults_moved | tee $(ANNOTATED_WORK)/faults_moved.log
	grep -q '^BENCH FAIL register 0x05 reads 0x0200, expected 0x0100' $(ANNOTATED_WORK)/faults_moved.log

# STUCK-AT COVERAGE
# The capture cycle's stuck-at coverage on the synthesized netlist, for the
# capture patterns of annotated-scan (whose reference captures it must equal)
# and for random ones. The small case is worked out by hand, and a wrong cell
# function there must fail.
.PHONY: stuck-at stuck-at-case stuck-at-fault
stuck-at: $(BUILD)/synth.v
	python3 scripts/stuck_at.py --netlist $(BUILD)/synth.v --chains $(SCAN_CHAINS) \
	  --reference $(ANNOTATED_WORK)/scan_reference/captured.txt --work $(BUILD)/stuck_at

stuck-at-case:
	python3 scripts/stuck_at.py --case tests/cases/stuck_at --work $(BUILD)/stuck_at_case

stuck-at-fault:
	! python3 scripts/stuck_at.py --case tests/cases/stuck_at --work $(BUILD)/stuck_at_fault \
	  --function 'sg13g2_nand2_1=A&B'

# LINK FIFO DEPTH 8
# readout_room, latency_catchup and spi_reset on a copy of the RTL with
# LINK_FIFO_DEPTH 8. With tests/cases/bench_depth/unrepaired.patch applied,
# which returns the readout, the writer's issue order and the SPI frame logic
# to release 1.1.1's, readout_room and spi_reset must fail. make
# unrepaired-patch writes that patch from release 1.1.1's sources (release
# 1.0's at 574903e with eco/rtl.patch).
DEPTH_FAULT_DIR ?= /tmp/bield_depth_fault
UNREPAIRED_FILES := bield_core.v hit_writer.v readout.v spi_slave.v
.PHONY: bench-depth bench-depth-fault unrepaired-patch

bench-depth:
	bash scripts/bench_depth.sh

bench-depth-fault:
	rm -rf $(DEPTH_FAULT_DIR) && mkdir -p $(DEPTH_FAULT_DIR)
	cp -r rtl $(DEPTH_FAULT_DIR)/rtl
	patch -s -d $(DEPTH_FAULT_DIR) -p1 < tests/cases/bench_depth/unrepaired.patch
	set -o pipefail; ! bash scripts/bench_depth.sh --rtl $(DEPTH_FAULT_DIR)/rtl --work $(DEPTH_FAULT_DIR)/work | tee $(DEPTH_FAULT_DIR).log
	grep -q '^readout_room (LINK_FIFO_DEPTH 8): FAIL' $(DEPTH_FAULT_DIR).log
	grep -q '^spi_reset (LINK_FIFO_DEPTH 8): FAIL, BENCH FAIL register 0x02' $(DEPTH_FAULT_DIR).log

unrepaired-patch:
	rm -rf $(DEPTH_FAULT_DIR)/source && mkdir -p $(DEPTH_FAULT_DIR)/source/b
	git archive 574903e rtl eco/rtl.patch | tar -x -C $(DEPTH_FAULT_DIR)/source/b
	patch -s -d $(DEPTH_FAULT_DIR)/source/b -p1 < $(DEPTH_FAULT_DIR)/source/b/eco/rtl.patch
	{ echo "Generated by make unrepaired-patch: the repaired RTL back to release 1.1.1's, for make bench-depth-fault."; \
	  for file in $(UNREPAIRED_FILES); do diff -u --label a/rtl/$$file --label b/rtl/$$file rtl/$$file $(DEPTH_FAULT_DIR)/source/b/rtl/$$file; done; \
	  true; } > tests/cases/bench_depth/unrepaired.patch
