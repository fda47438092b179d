#!/bin/bash
# Flat timing of the whole die in OpenSTA. Each corner and mode runs in a
# session of its own, because a second corner in one session mixes clock
# latencies between them.
set -u
cd "$(dirname "$0")/.."

top=${TOP_OUT:-build/signoff/idir}
partition=${PARTITION_OUT:-build/signoff/idir_bank}
out=${OUT:-build/checks/flat_timing}
mkdir -p "$out"

export FLAT_NETLISTS="$top/layout/final.v $partition/layout/final.v"
export FLAT_MACRO_LIBS="build/views/fakeram_256x64.lib build/views/fakeregfile_32x46.lib"
export FLAT_SDC=${FLAT_SDC:-constraints/idir.sdc}

failed=0
# the flow's corner names, and sign-off's names of their parasitics
for corner in slow typical fast; do
  kit_corner=$(case $corner in slow) echo SS ;; typical) echo TT ;; fast) echo FF ;; esac)
  export FLAT_CORNER=$corner
  export FLAT_TOP_SPEF=$top/parasitics/$kit_corner.spef
  export FLAT_PARTITION_SPEF=$partition/parasitics/$kit_corner.spef
  for file in $FLAT_NETLISTS $FLAT_MACRO_LIBS $FLAT_SDC $FLAT_TOP_SPEF $FLAT_PARTITION_SPEF; do
    if [ ! -f "$file" ]; then
      echo "flat_timing: FAIL $file does not exist"
      exit 1
    fi
  done

  for mode in func shift; do
    log=$out/${corner}_$mode.log
    SIGNOFF_MODE=$mode timeout 1500 sta -no_init -exit scripts/flat_timing.tcl >"$log" 2>&1
    status=$?
    line=$(grep -E "^FLAT $corner $mode setup" "$log")
    if [ $status -ne 0 ] || [ -z "$line" ] || grep -qE "^(Error|FLAT ERROR)" "$log"; then
      echo "$corner $mode: FAIL, sta did not finish (exit $status); see $log"
      failed=1
      continue
    fi
    read -r _ _ _ _ setup _ hold <<<"$line"
    if awk -v s="$setup" -v h="$hold" 'BEGIN { exit !(s ~ /^-?[0-9.e+-]+$/ && h ~ /^-?[0-9.e+-]+$/ && s >= 0 && h >= 0) }'; then
      verdict=ok
    else
      verdict=FAIL
      failed=1
    fi
    printf "%s %s: worst setup slack %.1f ps, worst hold slack %.1f ps, %s\n" "$corner" "$mode" "$setup" "$hold" "$verdict"
  done
done

[ $failed -eq 0 ] || { echo "flat_timing: FAIL"; exit 1; }
echo "flat_timing: no negative slack at slow, typical and fast, func and shift"
