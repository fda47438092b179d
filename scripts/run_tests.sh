#!/bin/bash
# Runs test steps (make targets test-NAME). Each argument is a chain of steps
# joined by commas: a chain runs in order and stops at its first failure, and
# the chains run side by side. A step that cannot run counts as failed.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/test
results=build/test/results
rm -f "$results".*

chain() {
  local index=$1
  local steps=$2
  local name
  for name in ${steps//,/ }; do
    local log=build/test/$name.log
    local start=$SECONDS
    if make --no-print-directory "test-$name" >"$log" 2>&1; then
      echo "PASS $name $((SECONDS - start))" >>"$results.$index"
    else
      echo "FAIL $name $((SECONDS - start))" >>"$results.$index"
      return
    fi
  done
}

index=0
for steps in "$@"; do
  chain "$index" "$steps" &
  index=$((index + 1))
done
wait

passed=0
failed=0
index=0
for steps in "$@"; do
  for name in ${steps//,/ }; do
    line=$(grep -s " $name " "$results.$index")
    if [ -z "$line" ]; then
      echo "FAIL $name (not run: an earlier step of its chain failed)"
      failed=$((failed + 1))
      continue
    fi
    read -r verdict _ seconds <<<"$line"
    echo "$verdict $name ($seconds s)"
    if [ "$verdict" = PASS ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      tail -n 30 "build/test/$name.log" | sed 's/^/    /'
    fi
  done
  index=$((index + 1))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
