#!/usr/bin/env bash
# ============================================================================
# ci.sh  Checks run on every landing
# ============================================================================
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
mkdir -p build/ci

step() {
  local name=$1
  shift
  echo "---- $name: $*"
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name  ($((SECONDS - start)) s)"
    tail -n 30 "build/ci/$name.log"
  fi
}

# Function, both levels
step bank_function signoff run signoff/bru_bank.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_bru_bank
step top_function  signoff run signoff/bru.toml      --only lock,design,bench,coverage,mutants --out build/signoff/ci_bru

# Four-state reset check, both levels
step xcheck        make xcheck

# Partition flow through placement
step bank_place    make bank-place

# Early constraint checks, every level
step bank_early    signoff run signoff/bru_bank.toml --early build/bru_bank/results/asap7/bru_bank/base/3_place.odb
step top_synth     make top-synth TOP_BANK_STAGE=3_place
step top_early     signoff run signoff/bru.toml --early build/bru/results/asap7/bru/base/1_synth.v

# Floorplan and scan targets
step floorplan     make check-floorplan TOP_BANK_STAGE=3_place

echo "$passed passed, $failed failed"
test "$failed" -eq 0
