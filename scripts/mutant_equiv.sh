#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: $0 [--fault] [--work DIR] [--timeout SECONDS]" >&2
  exit 2
}

cases=(mutant17 mutant27 mutant28)
work=${BIELD_BUILD:-build/bield}/mutant_equiv
limit=3600
while [ $# -gt 0 ]; do
  case $1 in
    --fault) cases=(fault_stuck_at_1 fault_check_pending); shift ;;
    --work) [ $# -ge 2 ] || usage; work=$2; shift 2 ;;
    --timeout) [ $# -ge 2 ] || usage; limit=$2; shift 2 ;;
    *) usage ;;
  esac
done

fail() {
  echo "mutant equivalence FAIL: $*"
  exit 1
}

# TOOLS AND INPUTS
for tool in sby yosys yosys-abc yosys-smtbmc z3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
inputs=tests/cases/mutant_equiv
for file in rtl/regfile.v rtl/clk_gate.v rtl/sync2.v rtl/sram_1024x64.v rtl/rst_sync.v rtl/mbist.v \
    "$inputs/cells.v" "$inputs/miter.sv" "$inputs/sram_miter.sv"; do
  [ -f "$file" ] || fail "missing file $file"
done

rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)

# MUTATED COPIES
# Every case file first renames the module, which names the source. The line counts
# catch a pattern that no longer matches, whose copy would equal the original and
# prove at once.
declare -A edited=(
  [mutant17]=4 [mutant27]=4 [fault_stuck_at_1]=4
  [mutant28]=8 [fault_check_pending]=4
)
declare -A module

for name in "${cases[@]}"; do
  edit=$inputs/$name.sed
  [ -f "$edit" ] || fail "missing file $edit"
  module[$name]=$(sed -n '1s/^s\/^module \([a-z0-9_]*\) .*/\1/p' "$edit")
  source=rtl/${module[$name]}.v
  [ -f "$source" ] || fail "$edit names no module of rtl/"
  sed -f "$edit" "$source" > "$work/$name.v"

  changed=$(diff "$source" "$work/$name.v" | grep -c '^[<>]' || true)
  [ "$changed" -eq "${edited[$name]}" ] || fail "$edit changed $changed lines of $source instead of ${edited[$name]}"
  echo "$name: $(diff "$source" "$work/$name.v" | grep '^[<>]' | tail -n +3 | sed 's/^\([<>]\) */\1 /' | paste -sd' ')"
done

# PROOFS
proved=0
for name in "${cases[@]}"; do
  # abc pdr with z3 for the trace, because the installed Yices can pass a false
  # property on the 17-bit sums of the counters. The counter read mux gives X past
  # the last counter, which the AIG model cannot hold, so it reads 0 there instead.
  # The address decode never selects that range.
  if [ "${module[$name]}" = regfile ]; then
    script="read_verilog -sv cells.v sync2.v clk_gate.v regfile.v regfile_mutant.v
read_verilog -formal miter.sv
prep -top mutant_miter
chtype -map \$shiftx \$shift"
    files="$PWD/$inputs/miter.sv
$PWD/rtl/sync2.v
$PWD/rtl/regfile.v"
  else
    # opt_merge joins the cells that both banks share, the macro and the unreset
    # read-data register among them, so both start from the same state. The one
    # macro left is then removed and its read data is free in every cycle.
    script="read_verilog -sv -noassert cells.v clk_gate.v rst_sync.v mbist.v sram_1024x64.v sram_1024x64_mutant.v
read_verilog -formal sram_miter.sv
prep -flatten -top sram_mutant_miter
opt_merge -share_all
select -assert-count 1 t:RM_IHPSG13_1P_1024x64_c2_bm_bist
delete t:RM_IHPSG13_1P_1024x64_c2_bm_bist
setundef -undriven -anyseq"
    files="$PWD/$inputs/sram_miter.sv
$PWD/rtl/rst_sync.v
$PWD/rtl/mbist.v
$PWD/rtl/sram_1024x64.v"
  fi

  cat > "$work/$name.sby" <<EOF
[options]
mode prove
multiclock on
aigsmt z3
timeout $limit

[engines]
abc pdr

[script]
$script

[files]
$PWD/$inputs/cells.v
$PWD/rtl/clk_gate.v
$files
${module[$name]}_mutant.v $work/$name.v
EOF

  start=$SECONDS
  timeout $((limit + 120)) sby -f "$work/$name.sby" > "$work/$name.log" 2>&1 || true
  seconds=$((SECONDS - start))
  status=$(cut -d' ' -f1 "$work/$name/status" 2>/dev/null || true)
  case $status in
    PASS)
      echo "$name: proved equivalent on every output ($seconds s)"
      proved=$((proved + 1))
      ;;
    FAIL)
      step=$(grep -o 'failed assertion .* step [0-9]*' "$work/$name.log" | grep -o '[0-9]*$' | head -1)
      echo "$name: counterexample, outputs differ at step ${step:-unknown} ($seconds s, trace $work/$name/engine_0/trace.vcd)"
      ;;
    *)
      echo "$name: undecided, status '${status:-none}' after $seconds s (see $work/$name.log)"
      ;;
  esac
done

# VERDICT
[ "$proved" -eq "${#cases[@]}" ] || fail "$proved of ${#cases[@]} proved"
echo "mutant equivalence PASS: ${#cases[@]} of ${#cases[@]} proved"
