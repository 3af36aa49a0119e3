# HAND-OFF PACKAGE
# Nothing is rebuilt here. The package is made from the files that sign-off
# judged, so no target of the flow is a prerequisite: a missing input stops
# the target, and so does a database or GDS whose hash differs from the one
# in the sign-off report.
RELEASE ?= $(dir $(BUILD))release
SIGNOFF_REPORT ?= $(dir $(BUILD))signoff/bield/report.json
RELEASE_VIEWS := $(BUILD)/views
RELEASE_CHAINS := $(BUILD)/reports/scan_chains.txt

# A trial package of a run that is not signed off needs RELEASE_VERDICTS="PASS OPEN FAIL".
RELEASE_VERDICTS ?= PASS

RELEASE_INPUTS := $(BUILD)/final.odb $(BUILD)/final.gds \
  $(BUILD)/final.spef $(BUILD)/final_slow.spef $(BUILD)/final_fast.spef \
  $(RELEASE_CHAINS) $(SIGNOFF_REPORT) \
  $(RELEASE_VIEWS)/bield_top.gds $(RELEASE_VIEWS)/bield_top.lef \
  $(foreach corner,slow typ fast,$(RELEASE_VIEWS)/bield_top_$(corner).lib) \
  $(foreach mode,func mbist shift capture,$(RELEASE_VIEWS)/bield_top_$(mode).sdc)

.PHONY: release pad-list

# NETLISTS AND DEF
# The DEF is written from the database in the package. Both netlists carry the
# supply pins. The physical-only cells are found by
# their LEF class, and each netlist is counted back against the database.
define release_netlists
read_db $::env(RELEASE_DB)
set block [ord::get_db_block]

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL COVER PAD_SPACER ENDCAP} } {
      lappend physical [$master getName]
    }
  }
}

set full $::env(RELEASE_DIR)/bield_top_physical.v
set logical $::env(RELEASE_DIR)/bield_top.v
write_def $::env(RELEASE_DIR)/bield_top.def
write_verilog -include_pwr_gnd $full
write_verilog -include_pwr_gnd -remove_cells $physical $logical

set expected [dict create]
foreach inst [$block getInsts] {
  dict incr expected [[$inst getMaster] getName]
}
set faults 0
foreach {path removed} [list $full {} $logical $physical] {
  set counts [dict create]
  set ports {}
  set file [open $path]
  while { [gets $file line] >= 0 } {
    if { [regexp {^ inout (\S+);$} $line -> port] } {
      lappend ports $port
    } elseif { [regexp {^ (\S+) \S} $line -> cell] && $cell ni {input output inout wire assign} } {
      dict incr counts $cell
    }
  }
  close $file
  dict for {cell count} $expected {
    set wanted [expr { $cell in $removed ? 0 : $count }]
    set found [expr { [dict exists $counts $cell] ? [dict get $counts $cell] : 0 }]
    if { $found != $wanted } {
      puts "$path: $found instances of $cell, $wanted expected"
      incr faults
    }
  }
  foreach cell [dict keys $counts] {
    if { ![dict exists $expected $cell] } {
      puts "$path: $cell is not in the database"
      incr faults
    }
  }
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} && [$bterm getName] ni $ports } {
      puts "$path: no supply port [$bterm getName]"
      incr faults
    }
  }
  puts "$path: [tcl::mathop::+ {*}[dict values $counts]] instances"
}
if { $faults > 0 } {
  exit 1
}
endef

# The sign-off report names its inputs by their paths in the project, and
# the database and GDS are matched by theirs (the ECO level also names
# release 1.0's database, its frozen start).
define release_recorded_hash
import json, sys
inputs = json.load(open(sys.argv[1]))["inputs"]
print(" ".join(digest for path, digest in inputs.items() if path == sys.argv[2]))
endef

release: export RELEASE_NETLISTS := $(value release_netlists)
release: export RELEASE_RECORDED_HASH := $(value release_recorded_hash)
release:
	for file in $(RELEASE_INPUTS); do \
	  test -s $$file || { echo "release: $$file is missing"; exit 1; }; \
	done
	verdict=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' $(SIGNOFF_REPORT)) || exit 1; \
	echo "release: sign-off verdict $$verdict"; \
	case " $(RELEASE_VERDICTS) " in *" $$verdict "*) ;; \
	  *) echo "release: a verdict of $$verdict is not accepted (RELEASE_VERDICTS is $(RELEASE_VERDICTS))"; exit 1 ;; esac
	for name in final.odb final.gds; do \
	  recorded=$$(python3 -c "$$RELEASE_RECORDED_HASH" $(SIGNOFF_REPORT) $(BUILD)/$$name) || exit 1; \
	  actual=$$(sha256sum $(BUILD)/$$name | cut -d' ' -f1); \
	  test "$$recorded" = "$$actual" || { echo "release: $(BUILD)/$$name is not the one that sign-off judged"; exit 1; }; \
	done
	cmp -s $(BUILD)/final.gds $(RELEASE_VIEWS)/bield_top.gds || \
	  { echo "release: $(RELEASE_VIEWS) was written from another database, run make views"; exit 1; }

	rm -rf $(RELEASE).tmp
	mkdir -p $(RELEASE).tmp
	cp $(BUILD)/final.gds $(RELEASE).tmp/bield_top.gds
	cp $(BUILD)/final.odb $(RELEASE).tmp/bield_top.odb
	cp $(RELEASE_VIEWS)/bield_top.lef $(RELEASE).tmp/
	for corner in slow typ fast; do cp $(RELEASE_VIEWS)/bield_top_$$corner.lib $(RELEASE).tmp/ || exit 1; done
	for mode in func mbist shift capture; do cp $(RELEASE_VIEWS)/bield_top_$$mode.sdc $(RELEASE).tmp/ || exit 1; done
	cp $(BUILD)/final.spef $(RELEASE).tmp/bield_top_typ.spef
	cp $(BUILD)/final_slow.spef $(RELEASE).tmp/bield_top_slow.spef
	cp $(BUILD)/final_fast.spef $(RELEASE).tmp/bield_top_fast.spef
	cp $(RELEASE_CHAINS) $(RELEASE).tmp/scan_chains.txt
	cp $(SIGNOFF_REPORT) $(RELEASE).tmp/signoff_report.json

	printf '%s\n' "$$RELEASE_NETLISTS" | RELEASE_DB=$(BUILD)/final.odb RELEASE_DIR=$(RELEASE).tmp $(OPENROAD) /dev/stdin
	PAD_DB=$(BUILD)/final.odb PAD_CHAINS=$(RELEASE_CHAINS) PAD_LIST=$(RELEASE).tmp/pad_list.csv $(OPENROAD) scripts/pad_list.tcl
	cp $(RELEASE).tmp/pad_list.csv doc/pad_list.csv

	cd $(RELEASE).tmp && sha256sum $$(ls) > SHA256SUMS
	rm -rf $(RELEASE)
	mv $(RELEASE).tmp $(RELEASE)
	ls -l $(RELEASE)

# PAD LIST
pad-list:
	PAD_DB=$(BUILD)/final.odb PAD_CHAINS=$(RELEASE_CHAINS) PAD_LIST=doc/pad_list.csv $(OPENROAD) scripts/pad_list.tcl
