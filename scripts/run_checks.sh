#!/bin/bash
# The project's own checks on the final netlists and layouts of both levels.
# Each check's log is in build/checks/NAME.log; a check that cannot run fails.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/checks
passed=0
failed=0

check() {
  local name=$1
  shift
  if "$@" > "build/checks/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name: $(tail -n 1 "build/checks/$name.log")"
  fi
}

check scan_shift_idir_bank scripts/scan_shift.py idir_bank
check scan_shift_idir scripts/scan_shift.py idir
check slvt_share scripts/slvt_share.py
check power_ratio scripts/power_ratio.py --run
check idle_check scripts/idle_check.py
check channel_widths openroad -no_init -exit scripts/channel_widths.tcl
check summed_ir scripts/summed_ir.py
check four_state scripts/four_state.py --netlist build/flow/idir/final.v build/flow/idir_bank/final.v
check flat_timing scripts/flat_timing.sh

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
