#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: $0 [--fault] [--work DIR] [--timeout SECONDS]" >&2
  exit 2
}

cases=(mutant16 mutant27)
work=${BIELD_BUILD:-build/bield}/mutant_equiv
limit=1200
while [ $# -gt 0 ]; do
  case $1 in
    --fault) cases=(fault_stuck_at_1); shift ;;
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
for file in rtl/regfile.v rtl/clk_gate.v rtl/sync2.v "$inputs/cells.v" "$inputs/miter.sv"; do
  [ -f "$file" ] || fail "missing file $file"
done

rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)

# MUTATED COPIES
for name in "${cases[@]}"; do
  edit=$inputs/$name.sed
  [ -f "$edit" ] || fail "missing file $edit"
  sed -f "$edit" rtl/regfile.v > "$work/$name.v"

  # A pattern that no longer matches would leave a copy equal to the original, which
  # proves at once. Exactly the module name and one line of logic must differ.
  changed=$(diff rtl/regfile.v "$work/$name.v" | grep -c '^>' || true)
  [ "$changed" -eq 2 ] || fail "$edit changed $changed lines of rtl/regfile.v instead of 2"
  echo "$name: $(diff rtl/regfile.v "$work/$name.v" | grep '^>' | tail -1 | sed 's/^> *//')"
done

# PROOFS
proved=0
for name in "${cases[@]}"; do
  # abc pdr with z3 for the trace, because the installed Yices can pass a false
  # property on the 17-bit sums of the counters. The counter read mux gives X past
  # the last counter, which the AIG model cannot hold, so it reads 0 there instead.
  # The address decode never selects that range.
  cat > "$work/$name.sby" <<EOF
[options]
mode prove
multiclock on
aigsmt z3
timeout $limit

[engines]
abc pdr

[script]
read_verilog -sv cells.v sync2.v clk_gate.v regfile.v regfile_mutant.v
read_verilog -formal miter.sv
prep -top mutant_miter
chtype -map \$shiftx \$shift

[files]
$PWD/$inputs/cells.v
$PWD/$inputs/miter.sv
$PWD/rtl/sync2.v
$PWD/rtl/clk_gate.v
$PWD/rtl/regfile.v
regfile_mutant.v $work/$name.v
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
