#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: $0 [--test NAME] [--work DIR] [--fault none|moved] [--netlist FILE.v|FILE.odb]" >&2
  exit 2
}

test=mbist_faults
work=${BIELD_BUILD:-build/bield}/mbist_faults
fault=
netlist=
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || usage
  case $1 in
    --test) test=$2 ;;
    --work) work=$2 ;;
    --fault) fault=$2 ;;
    --netlist) netlist=$2 ;;
    *) usage ;;
  esac
  shift 2
done
case $fault in
  ""|none|moved) ;;
  *) usage ;;
esac

fail() {
  echo "mbist faults FAIL: $*"
  exit 1
}

# TOOLS AND MODELS
command -v verilator > /dev/null || fail "verilator is not on PATH"
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
stdcell=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
bench=(tb/bield_tb.sv tb/memory_faults.sv)
for file in "${bench[@]}" "$stdcell" "${models[@]}"; do
  [ -f "$file" ] || fail "missing file $file"
done
[ -d "tests/cases/$test" ] || fail "no case folder tests/cases/$test"
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') \
  || fail "no clock period in design.json"

rm -rf "$work"
mkdir -p "$work"

# CELL MODEL COPY
# Verilator skips specify blocks, and with them the $setuphold lines that drive the
# flops' and latches' delayed_* inputs, so the copy drives each from its own pin.
# The flops also get a 0.1 ns clock-to-Q delay, because the kit's Q switches with no
# delay and a flop behind more clock buffers would take its neighbour's new value.
sed -E \
  -e 's/\bbuf \((Q|Q_N), (int_fwire_IQN?)\);/buf #0.1 (\1, \2);/' \
  -e '/^\s*wire delayed_\w+(, delayed_\w+)*;/{p;s/^\s*wire //;s/delayed_(\w+)[,;]/assign delayed_\1 = \1;/g}' \
  "$stdcell" > "$work/sg13g2_stdcell_sim.v"
declared=$(grep -cE '^\s*wire delayed_' "$stdcell" || true)
driven=$(grep -c '^assign delayed_' "$work/sg13g2_stdcell_sim.v" || true)
[ "$declared" -gt 0 ] && [ "$declared" = "$driven" ] \
  || fail "drove $driven of $declared delayed_* declarations in $stdcell"
grep -q 'buf #0.1' "$work/sg13g2_stdcell_sim.v" || fail "no flop outputs found to delay in $stdcell"

# DESIGN
# A database is written out by the timed-netlist runs' own steps, so both
# simulate the same netlist.
design=(rtl/*.v)
build_limit=600
run_limit=300
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || fail "missing file $netlist"

  # Run 21's final netlist took 8 min to build and 13 min to run.
  build_limit=900
  run_limit=1500
  if [[ $netlist == *.odb ]]; then
    python3 - "$netlist" "$work/views" > "$work/views.log" 2>&1 <<'PYTHON' \
      || fail "no netlist written from $netlist: $(tail -1 "$work/views.log")"
import argparse
import sys
from pathlib import Path

sys.path.insert(0, "scripts")
import annotated_sim

arguments = argparse.Namespace(db=Path(sys.argv[1]).resolve(), work=Path(sys.argv[2]).resolve(), new_sdf=False)
try:
    annotated_sim.annotated_views(arguments, "slow")
except annotated_sim.CheckError as error:
    sys.exit(str(error))
PYTHON
    netlist=$work/views/sdf/bield_top.v
  fi

  # That writer gives every instance a plain name for Icarus, so bank 5 becomes
  # core_hit_store_bank5_macro and the fault table, which matches dotted paths,
  # finds no macro. The copy gets the macros' database names back from its map.
  names=${netlist%.v}_names.txt
  if [ -f "$names" ]; then
    awk -v listing="$work/renamed.txt" '
      NR == FNR { original[$1] = $2; next }
      $1 ~ /^RM_IHPSG13_/ && $3 ~ /^\(/ {
        macros++
        if ($2 in original) {
          print $2, original[$2] > listing
          $2 = "\\" original[$2] " "
          renamed++
        }
      }
      { print }
      END { exit !(macros > 0 && renamed == macros) }' "$names" "$netlist" > "$work/netlist.v" \
      || fail "not every macro of $netlist has its name in $names"
    echo "netlist: $(wc -l < "$work/renamed.txt") macros renamed as in $names"
    netlist=$work/netlist.v
  fi
  design=("$netlist")
  echo "design: netlist $netlist"
else
  echo "design: RTL, ${#design[@]} files"
fi

# FAULT CASES
# none leaves the fault modules out. moved puts fault 3 (window table) on the
# readout FIFO, where it still acts but MBIST flags the other macro.
case $fault in
  none)
    bench=(tb/bield_tb.sv)
    ;;
  moved)
    sed -E 's/^( *3: return .\{)"win_table\."/\1"ro_fifo."/' tb/memory_faults.sv > "$work/memory_faults_moved.sv"
    ! cmp -s tb/memory_faults.sv "$work/memory_faults_moved.sv" || fail "fault 3 not found in tb/memory_faults.sv"
    bench=(tb/bield_tb.sv "$work/memory_faults_moved.sv")
    ;;
esac
[ -z "$fault" ] || echo "fault case: $fault"

# BUILD
# The kit's input pads have an inout pad pin, which Verilator counts as a driver of
# the chip's input ports (ASSIGNIN). Nothing drives them there, so it is waived.
start=$SECONDS
if ! timeout "$build_limit" verilator --binary --timing -j 2 -Wno-fatal -Wno-ASSIGNIN \
  --top-module bield_tb --timescale 1ns/1ps -DFUNCTIONAL -Itb -Mdir "$work/obj" \
  "${bench[@]}" "${design[@]}" "$work/sg13g2_stdcell_sim.v" "${models[@]}" > "$work/build.log" 2>&1; then
  grep '%Error' "$work/build.log" | head -20 || true
  fail "build stopped (see $work/build.log)"
fi
echo "build: $((SECONDS - start)) s"

# RUN
start=$SECONDS
status=0
timeout "$run_limit" "$work/obj/Vbield_tb" "+test=$test" "+period_ns=$period" > "$work/sim.log" 2>&1 || status=$?
echo "run +test=$test +period_ns=$period: $((SECONDS - start)) s"
grep -E '^memory fault|^BENCH|^%Error|Assertion failed' "$work/sim.log" | head -30 || true

# Verilator's own report lines begin with "- " and follow the bench's last line.
[ "$status" -eq 0 ] || fail "simulation stopped with status $status (see $work/sim.log)"
! grep -qE '^BENCH FAIL|^%Error|Assertion failed' "$work/sim.log" || fail "the bench reported an error"
last=$(grep -v '^- ' "$work/sim.log" | grep -v '^\s*$' | tail -1 || true)
[ "$last" = "BENCH PASS" ] || fail "last line is '$last', not BENCH PASS"
echo "mbist faults PASS: +test=$test"
