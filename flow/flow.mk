BUILD := build/bield
BIELD_SDC ?= constraints/func.sdc
THREADS ?= 8
LINK_FIFO_DEPTH ?= 2
RTL_FILES := $(sort $(wildcard rtl/*.v))
SDC_FILES := $(BIELD_SDC) $(sort $(wildcard $(dir $(BIELD_SDC))*.tcl))
OPENROAD := openroad -no_init -exit -threads $(THREADS)

export BIELD_BUILD := $(BUILD)
export BIELD_SDC
export THREADS
export QT_QPA_PLATFORM := offscreen

.PHONY: synth floorplan macros pdn place check-floorplan check-floorplan-fault FORCE
.PHONY: spares cts held decap route eco eco-test final readout-margins
.PHONY: check-layout check-utilization check-decap check-spares check-layout-fault
.PHONY: scan scan-check scan-check-fault views routed-image

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
macros: $(BUILD)/macros.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/placed.odb
scan: $(BUILD)/scanned.odb
spares: $(BUILD)/spares.odb
cts: $(BUILD)/cts.odb
held: $(BUILD)/held.odb
decap: $(BUILD)/decap.odb
route: $(BUILD)/routed.odb
eco: $(BUILD)/eco.odb
eco-test: $(BUILD)/eco_final.odb
final: $(BUILD)/final.odb $(BUILD)/final.gds

# SYNTHESIS
# Every stage is handed to flow/stage.sh, which runs it only when the content
# of its inputs or its settings changed.
$(BUILD)/synth.v: FORCE $(RTL_FILES) flow/config.mk flow/synth.sh flow/cell_count.tcl flow/setup.tcl
	mkdir -p $(BUILD)/logs
	STAGE_SETTINGS="LINK_FIFO_DEPTH=$(LINK_FIFO_DEPTH)" flow/stage.sh $@ "$(filter-out FORCE,$^)" \
	  flow/synth.sh $(LINK_FIFO_DEPTH) 2>&1 | tee -a $(BUILD)/logs/synth.log; exit $${PIPESTATUS[0]}

# PHYSICAL STAGES
define run_stage
	mkdir -p $(BUILD)/logs
	flow/stage.sh $@ "$(filter-out FORCE,$^)" $(OPENROAD) flow/$(1).tcl 2>&1 | tee -a $(BUILD)/logs/$(1).log; exit $${PIPESTATUS[0]}
endef

$(BUILD)/floorplan.odb: FORCE $(BUILD)/synth.v $(SDC_FILES) flow/setup.tcl flow/floorplan.tcl
	$(call run_stage,floorplan)

$(BUILD)/macros.odb: FORCE $(BUILD)/floorplan.odb $(SDC_FILES) flow/setup.tcl flow/macros.tcl
	$(call run_stage,macros)

$(BUILD)/pdn.odb: FORCE $(BUILD)/macros.odb $(SDC_FILES) flow/setup.tcl flow/pdn.tcl
	$(call run_stage,pdn)

$(BUILD)/placed.odb: FORCE $(BUILD)/pdn.odb $(SDC_FILES) flow/setup.tcl flow/place.tcl flow/ci_checks.tcl flow/image.tcl
	$(call run_stage,place)

$(BUILD)/scanned.odb: FORCE $(BUILD)/placed.odb $(SDC_FILES) flow/setup.tcl flow/scan.tcl
	$(call run_stage,scan)

# AFTER PLACEMENT
# The spare cells go onto the stitched database where the scan stage exists, so
# they stay off the chains.
STITCHED_STAGE ?= $(if $(wildcard flow/scan.tcl),scanned,placed)

$(BUILD)/spares.odb: export SPARES_INPUT := $(STITCHED_STAGE)
$(BUILD)/spares.odb: FORCE $(BUILD)/$(STITCHED_STAGE).odb $(SDC_FILES) flow/setup.tcl flow/spares.tcl
	$(call run_stage,spares)

$(BUILD)/cts.odb: FORCE $(BUILD)/spares.odb $(SDC_FILES) flow/setup.tcl flow/common.tcl flow/cts.tcl $(CTS_MIRRORED)
	$(call run_stage,cts)

# HOLD IN THE TEST MODES
# Capture and shift, one mode a session, each with its own constraints.
TEST_HOLD_DEPS := $(SDC_FILES) constraints/capture.sdc constraints/shift.sdc flow/setup.tcl flow/common.tcl flow/test_hold.tcl

$(BUILD)/held_capture.odb: FORCE $(BUILD)/cts.odb $(TEST_HOLD_DEPS)
	mkdir -p $(BUILD)/logs
	BIELD_SDC=constraints/capture.sdc HOLD_INPUT=cts HOLD_OUTPUT=held_capture HOLD_MARGIN=0.1 STAGE_SETTINGS="HOLD_MARGIN=0.1" \
	  flow/stage.sh $@ "$(filter-out FORCE,$^)" $(OPENROAD) flow/test_hold.tcl 2>&1 | tee -a $(BUILD)/logs/held_capture.log; exit $${PIPESTATUS[0]}

$(BUILD)/held.odb: FORCE $(BUILD)/held_capture.odb $(TEST_HOLD_DEPS)
	mkdir -p $(BUILD)/logs
	BIELD_SDC=constraints/shift.sdc HOLD_INPUT=held_capture HOLD_OUTPUT=held HOLD_MARGIN=0.1 STAGE_SETTINGS="HOLD_MARGIN=0.1" \
	  flow/stage.sh $@ "$(filter-out FORCE,$^)" $(OPENROAD) flow/test_hold.tcl 2>&1 | tee -a $(BUILD)/logs/held.log; exit $${PIPESTATUS[0]}

$(BUILD)/decap.odb: FORCE $(BUILD)/held.odb $(SDC_FILES) flow/setup.tcl flow/common.tcl flow/decap.tcl
	$(call run_stage,decap)

$(BUILD)/routed.odb: FORCE $(BUILD)/decap.odb $(SDC_FILES) flow/setup.tcl flow/common.tcl flow/route.tcl
	$(call run_stage,route)

$(BUILD)/eco.odb: FORCE $(BUILD)/routed.odb $(SDC_FILES) flow/setup.tcl flow/common.tcl flow/extraction.tcl flow/extract.tcl flow/eco.tcl
	$(call run_stage,eco)

# HOLD IN THE TEST MODES, ON EXTRACTED LOADS
# One round of hold repair a mode, after the functional ECO, each mode in a
# session of its own.
ECO_DEPS := $(TEST_HOLD_DEPS) flow/extraction.tcl flow/extract.tcl flow/eco.tcl

$(BUILD)/eco_shift.odb: FORCE $(BUILD)/eco.odb $(ECO_DEPS)
	mkdir -p $(BUILD)/logs
	BIELD_SDC=constraints/shift.sdc ECO_INPUT=eco ECO_OUTPUT=eco_shift ECO_ROUNDS=1 STAGE_SETTINGS="ECO_ROUNDS=1" \
	  flow/stage.sh $@ "$(filter-out FORCE,$^)" $(OPENROAD) flow/eco.tcl 2>&1 | tee -a $(BUILD)/logs/eco_shift.log; exit $${PIPESTATUS[0]}

$(BUILD)/eco_capture.odb: FORCE $(BUILD)/eco_shift.odb $(ECO_DEPS)
	mkdir -p $(BUILD)/logs
	BIELD_SDC=constraints/capture.sdc ECO_INPUT=eco_shift ECO_OUTPUT=eco_capture ECO_ROUNDS=1 STAGE_SETTINGS="ECO_ROUNDS=1" \
	  flow/stage.sh $@ "$(filter-out FORCE,$^)" $(OPENROAD) flow/eco.tcl 2>&1 | tee -a $(BUILD)/logs/eco_capture.log; exit $${PIPESTATUS[0]}

# A last functional round after the test-mode hold cells, with 0.2 ns of setup
# in hand.
$(BUILD)/eco_final.odb: FORCE $(BUILD)/eco_capture.odb $(SDC_FILES) flow/setup.tcl flow/common.tcl flow/extraction.tcl flow/extract.tcl flow/eco.tcl
	mkdir -p $(BUILD)/logs
	ECO_INPUT=eco_capture ECO_OUTPUT=eco_final ECO_ROUNDS=1 ECO_SETUP_MARGIN=0.2 STAGE_SETTINGS="ECO_ROUNDS=1 ECO_SETUP_MARGIN=0.2" \
	  flow/stage.sh $@ "$(filter-out FORCE,$^)" $(OPENROAD) flow/eco.tcl 2>&1 | tee -a $(BUILD)/logs/eco_final.log; exit $${PIPESTATUS[0]}

# Last repairs at single pins on the routed database: a buffer at each macro
# output over its capacitance limit, which repair_design leaves alone, and
# among the clock pins of a leaf whose edge is slow.
$(BUILD)/pin_repairs.odb: FORCE $(BUILD)/eco_final.odb $(SDC_FILES) flow/setup.tcl flow/common.tcl flow/extraction.tcl flow/pin_repairs.tcl
	$(call run_stage,pin_repairs)

$(BUILD)/final.odb: FORCE $(BUILD)/pin_repairs.odb $(SDC_FILES) flow/setup.tcl flow/common.tcl flow/extraction.tcl flow/finish.tcl
	$(call run_stage,finish)

$(BUILD)/final.gds: FORCE $(BUILD)/final.odb flow/gds/merge.sh flow/gds/merge.py flow/gds/fill.py
	mkdir -p $(BUILD)/logs
	flow/stage.sh $@ "$(filter-out FORCE,$^)" flow/gds/merge.sh $(BUILD) 2>&1 | tee -a $(BUILD)/logs/gds.log; exit $${PIPESTATUS[0]}

# LAYOUT TARGETS
# Own checks of what sign-off does not measure, on the final database unless
# LAYOUT_DB names another. Each fault target hands a check a database that
# must fail it.
LAYOUT_DB ?= $(BUILD)/final.odb

check-layout: check-utilization check-decap check-spares

check-utilization check-decap check-spares: check-%: $(LAYOUT_DB)
	CHECK_DB=$(LAYOUT_DB) $(OPENROAD) scripts/check_$*.tcl

check-layout-fault: $(BUILD)/cts.odb $(BUILD)/placed.odb
	echo 'read_db $(BUILD)/cts.odb; set block [ord::get_db_block]; set bank [[ord::get_db] findMaster RM_IHPSG13_1P_1024x64_c2_bm_bist]; foreach index {0 1 2 3} { odb::dbInst_create $$block $$bank extra_bank_$$index }; write_db $(BUILD)/fault_utilization.odb' | $(OPENROAD) /dev/stdin
	! CHECK_DB=$(BUILD)/fault_utilization.odb $(OPENROAD) scripts/check_utilization.tcl
	! CHECK_DB=$(BUILD)/cts.odb $(OPENROAD) scripts/check_decap.tcl
	! CHECK_DB=$(BUILD)/placed.odb $(OPENROAD) scripts/check_spares.tcl

# The forwarded clock is judged one corner a session.
readout-margins: $(LAYOUT_DB)
	for corner in slow fast; do MARGIN_CORNER=$$corner MARGIN_DB=$(LAYOUT_DB) $(OPENROAD) scripts/readout_margins.tcl || exit 1; done

# SLACK AT THE LINK_MASK AND SPI REQUEST FLOPS
# Worst setup and hold slack of their D and SCD pins in every mode at both
# corners, for the run record. A mode in which a pin group takes no check
# prints it as untimed; a group that matches no pin stops the target.
.PHONY: endpoint-slack
endpoint-slack: $(BUILD)/final.odb
	set -o pipefail; for mode in func mbist shift capture; do for corner in slow fast; do \
	  SLACK_MODE=$$mode SLACK_CORNER=$$corner SLACK_DB=$(BUILD)/final.odb $(OPENROAD) scripts/endpoint_slack.tcl || exit 1; \
	done; done | tee $(BUILD)/reports/endpoint_slack.log | grep '^slack '

# FLOORPLAN RULES
CHECK_STAGE ?= placed

check-floorplan: $(BUILD)/$(CHECK_STAGE).odb
	CHECK_DB=$< $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-fault: $(BUILD)/placed.odb
	echo 'read_db $(BUILD)/placed.odb; foreach inst [[ord::get_db_block] getInsts] { if {[[$$inst getMaster] getName] eq "RM_IHPSG13_1P_1024x64_c2_bm_bist"} { $$inst setPlacementStatus PLACED; $$inst setLocation 2400000 400000; break } }; write_db $(BUILD)/fault.odb' | $(OPENROAD) /dev/stdin
	! CHECK_DB=$(BUILD)/fault.odb $(OPENROAD) scripts/check_floorplan.tcl

# SCAN SHIFT
# SCAN_DB may name any database from the scan stage on, such as the final one.
SCAN_DB ?= $(BUILD)/scanned.odb
SCAN_CHAINS := $(BUILD)/reports/scan_chains.txt
SCAN_NETLIST := $(BUILD)/scan_shift/$(basename $(notdir $(SCAN_DB))).v

$(SCAN_NETLIST): $(SCAN_DB)
	mkdir -p $(dir $@)
	echo 'read_db $(SCAN_DB); write_verilog -remove_cells bondpad_70x70 $@' | $(OPENROAD) /dev/stdin

scan-check: $(SCAN_NETLIST)
	python3 scripts/scan_shift.py $< $(SCAN_CHAINS) $(BUILD)/scan_shift

# The first two flops of chain 0 are swapped in a copy of the list, which must fail.
scan-check-fault: $(SCAN_NETLIST)
	awk 'NR == 2 { first = $$2; next } NR == 3 { print "1", $$2; print "2", first; next } { print }' \
	  $(SCAN_CHAINS) > $(BUILD)/scan_chains_fault.txt
	python3 scripts/scan_shift.py $< $(BUILD)/scan_chains_fault.txt $(BUILD)/scan_shift_fault \
	  | tee $(BUILD)/scan_shift_fault.log; test $${PIPESTATUS[0]} -ne 0
	grep -q '^chain 0: position' $(BUILD)/scan_shift_fault.log

# HAND-OFF VIEWS
# GDS, LEF, netlist, SPEF, the mode SDCs and a Liberty view for each corner,
# one corner a session, into build/bield/views/.
views: $(BUILD)/final.odb $(BUILD)/final.gds
	for corner in slow typ fast; do VIEW_CORNER=$$corner VIEW_MODE=func $(OPENROAD) flow/views.tcl || exit 1; done
	for mode in mbist shift capture; do VIEW_CORNER=slow VIEW_MODE=$$mode $(OPENROAD) flow/views.tcl || exit 1; done

# PICTURE OF THE ROUTED CHIP
routed-image: $(BUILD)/final.odb
	$(OPENROAD) flow/routed_image.tcl
