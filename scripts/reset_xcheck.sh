#!/usr/bin/env bash
# ============================================================================
# reset_xcheck.sh  Four-state reset simulation of top and bank
# ============================================================================

set -uo pipefail

cd "$(dirname "$0")/.."

rtl_dir=${1:-rtl}
work=build/xcheck
cell_model=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

fail() {
  echo "XCHECK FAIL $*" >&2
  exit 1
}

# ----------------------------------------------------------------------------
# Tools and sources
# ----------------------------------------------------------------------------
command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
[ -f "$cell_model" ] || fail "ASAP7 sequential cell model not found (FLOW_HOME='${FLOW_HOME:-}')"
[ -f "$rtl_dir/bru_pkg.sv" ] || fail "no bru_pkg.sv in $rtl_dir"

rm -rf "$work"
mkdir -p "$work/rtl"
cp "$rtl_dir"/*.sv "$work/rtl/"

# Icarus 13 cannot assign one bit of a two-dimensional packed array when both
# indices are variables, so the copy of the merge assigns the whole row with
# that bit replaced. The logic is unchanged.
sed -i -E 's/^(\s*)result\[s\]\[t\] = (.*);$/\1result[s] = (result[s] \& ~(SOURCES'"'"'(1) << t)) | (SOURCES'"'"'(\2) << t);/' \
  "$work/rtl/bru_head_merge.sv"

sources=("$work/rtl/bru_pkg.sv")
for file in "$work"/rtl/*.sv; do
  [ "$file" = "$work/rtl/bru_pkg.sv" ] || sources+=("$file")
done
sources+=(tests/models/fakeram_256x128.v tests/models/fakeram_256x64.v "$cell_model")

# ----------------------------------------------------------------------------
# Compile and run each bench
# ----------------------------------------------------------------------------
# Concurrent assertions are skipped, because Icarus does not support them.
# The Verilator bench checks them.
status=0

for design in bru bru_bank; do
  bench=tests/reset_xcheck/${design}_reset_tb.sv
  compile_log=$work/${design}_compile.log
  run_log=$work/${design}_run.log

  if ! iverilog -g2012 -gsupported-assertions -s "${design}_reset_tb" -o "$work/$design.vvp" \
       "${sources[@]}" "$bench" > "$compile_log" 2>&1; then
    cat "$compile_log"
    fail "$design: compile failed ($compile_log)"
  fi
  if grep -q -i -E "warning: port|unable to bind|unknown module" "$compile_log"; then
    grep -i -E "warning: port|unable to bind|unknown module" "$compile_log"
    fail "$design: bench ports do not match the RTL ($compile_log)"
  fi

  if ! vvp -n "$work/$design.vvp" > "$run_log" 2>&1; then
    tail -n 20 "$run_log"
    fail "$design: simulation failed ($run_log)"
  fi

  grep '^XCHECK' "$run_log"
  if grep -q -E "ERROR|[Aa]ssertion" "$run_log"; then
    grep -E "ERROR|[Aa]ssertion" "$run_log"
    echo "XCHECK FAIL $design: assertion failed in the simulation ($run_log)"
    status=1
  elif grep -q "^XCHECK UNKNOWN" "$run_log"; then
    status=1
  elif ! grep -q "^XCHECK PASS $design:" "$run_log"; then
    echo "XCHECK FAIL $design: the simulation gave no verdict ($run_log)"
    status=1
  fi
done

exit $status
