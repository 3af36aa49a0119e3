#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: $0 [--rtl DIR] [--depth N] [--work DIR] [RUN...]" >&2
  exit 2
}

rtl=rtl
depth=8
work=${BIELD_BUILD:-build/bield}/bench_depth
runs=()
while [ $# -gt 0 ]; do
  case $1 in
    --rtl|--depth|--work)
      [ $# -ge 2 ] || usage
      case $1 in
        --rtl) rtl=$2 ;;
        --depth) depth=$2 ;;
        --work) work=$2 ;;
      esac
      shift 2
      ;;
    -*) usage ;;
    *) runs+=("$1"); shift ;;
  esac
done
[ ${#runs[@]} -gt 0 ] || runs=(readout_room latency_catchup spi_reset)
[[ $depth =~ ^[1-9][0-9]*$ ]] || usage

fail() {
  echo "bench depth FAIL: $*"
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
for file in tb/bield_tb.sv "$stdcell" "${models[@]}"; do
  [ -f "$file" ] || fail "missing file $file"
done
for run in "${runs[@]}"; do
  [ -d "tests/cases/$run" ] || fail "no case folder tests/cases/$run"
done
ls "$rtl"/*.v > /dev/null 2>&1 || fail "no RTL in $rtl"
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') \
  || fail "no clock period in design.json"

rm -rf "$work"
mkdir -p "$work/rtl"

# Verilator skips specify blocks and with them the drivers of the flops' delayed_*
# inputs, so a copy drives each from its own pin, as in the memory fault run.
sed -E \
  -e 's/\bbuf \((Q|Q_N), (int_fwire_IQN?)\);/buf #0.1 (\1, \2);/' \
  -e '/^\s*wire delayed_\w+(, delayed_\w+)*;/{p;s/^\s*wire //;s/delayed_(\w+)[,;]/assign delayed_\1 = \1;/g}' \
  "$stdcell" > "$work/sg13g2_stdcell_sim.v"
declared=$(grep -cE '^\s*wire delayed_' "$stdcell" || true)
driven=$(grep -c '^assign delayed_' "$work/sg13g2_stdcell_sim.v" || true)
[ "$declared" -gt 0 ] && [ "$declared" = "$driven" ] \
  || fail "drove $driven of $declared delayed_* declarations in $stdcell"

# DESIGN COPY
# The sign-off bench may not override a parameter, so the copy carries the depth as
# bield_top's default.
cp "$rtl"/*.v "$work/rtl/"
sed -i -E "s/^(\s*parameter LINK_FIFO_DEPTH = )[0-9]+\s*$/\1$depth/" "$work/rtl/bield_top.v"
[ "$(grep -cE "^\s*parameter LINK_FIFO_DEPTH = $depth\s*$" "$work/rtl/bield_top.v")" = 1 ] \
  || fail "LINK_FIFO_DEPTH not set to $depth in the copy of $rtl/bield_top.v"
echo "design: $rtl, LINK_FIFO_DEPTH $depth"

# BUILD
# The options are the sign-off bench build's, with one more. The kit's input pads have
# an inout pad pin, which Verilator counts as a driver of the chip's input ports
# (ASSIGNIN). Nothing drives them there, so it is waived.
start=$SECONDS
if ! timeout 600 verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-ASSIGNIN -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe \
  --prefix Vbench --top-module bield_tb -o bench --x-initial unique --x-assign unique \
  --output-groups 4 --output-split-cfuncs 1000 -Itb -I"$work/rtl" -I. --Mdir "$work/obj" \
  "$work/sg13g2_stdcell_sim.v" "${models[@]}" "$work"/rtl/*.v tb/bield_tb.sv > "$work/build.log" 2>&1 \
  || ! timeout 600 make -s -C "$work/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$work/build.log" 2>&1; then
  grep '%Error' "$work/build.log" | head -20
  fail "build stopped (see $work/build.log)"
fi
[ -x "$work/obj/bench" ] || fail "no bench binary in $work/obj"
echo "build: $((SECONDS - start)) s"

# RUNS
# A run passes only on a log whose last line of the bench is BENCH PASS, with no
# BENCH FAIL, error or failed assertion. Verilator's report lines begin with "- ".
failed=0
for run in "${runs[@]}"; do
  log=$work/$run.log
  start=$SECONDS
  status=0
  timeout 300 prlimit --fsize=50000000 --core=0 --stack=1000000000 \
    "$work/obj/bench" +verilator+seed+1 "+test=$run" "+period_ns=$period" > "$log" 2>&1 || status=$?
  seconds=$((SECONDS - start))
  if [ ! -s "$log" ]; then
    verdict="FAIL, no log"
  elif first=$(grep -m1 -E '^BENCH FAIL|%Error|Assertion failed' "$log"); then
    verdict="FAIL, $first"
  elif [ "$status" -ne 0 ]; then
    verdict="FAIL, exit status $status"
  elif [ "$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)" = "BENCH PASS" ]; then
    verdict="PASS"
  else
    verdict="FAIL, no verdict in $log"
  fi
  [ "$verdict" = PASS ] || failed=1
  echo "$run (LINK_FIFO_DEPTH $depth): $verdict, $seconds s"
done

[ "$failed" -eq 0 ] || fail "${#runs[@]} runs on $rtl, not all passed"
echo "bench depth PASS: ${#runs[@]} runs on $rtl with LINK_FIFO_DEPTH $depth"
