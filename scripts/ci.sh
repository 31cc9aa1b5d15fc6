#!/bin/bash
# =============================================================================
# ci.sh : run lanes of make targets and count the results
# =============================================================================
# Each argument is a lane, one target or several joined by commas, which are
# made in that order. Lanes run side by side. Every target runs, even after
# one before it in its lane has failed, and a failed target fails the whole.
set -u

logs=build/ci/logs
mkdir -p "$logs"

# Targets in lane order
targets=()
for lane in "$@"; do
  for target in ${lane//,/ }; do
    targets+=("$target")
    rm -f "$logs/$target.status"
  done
done

# One lane
# A single lane prints as it goes. Side by side, each target writes its own
# log, printed whole once every lane has ended, and only a line at its end
# shows progress.
run_lane() {
  local target start status seconds
  for target in ${1//,/ }; do
    start=$(date +%s)
    if [ "$#" -gt 1 ]; then
      make --no-print-directory "$target" > "$logs/$target.log" 2>&1
      status=$?
    else
      echo "=== make $target"
      make --no-print-directory "$target" 2>&1 | tee "$logs/$target.log"
      status=${PIPESTATUS[0]}
    fi
    seconds=$(( $(date +%s) - start ))
    echo "$status $seconds" > "$logs/$target.status"
    if [ "$#" -gt 1 ]; then
      echo "--- make $target: status $status after $seconds s"
    fi
  done
}

if [ "$#" -eq 1 ]; then
  run_lane "$1"
else
  for lane in "$@"; do
    run_lane "$lane" side &
  done
  wait
fi

# Results
passed=0
failed=0
failures=""
for target in "${targets[@]}"; do
  status=1
  seconds=0
  if [ -f "$logs/$target.status" ]; then
    read -r status seconds < "$logs/$target.status"
  fi
  if [ "$#" -gt 1 ]; then
    echo "=== make $target"
    cat "$logs/$target.log" 2>/dev/null
  fi
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures="$failures $target"
  fi
  echo "ci: $target $seconds s, status $status"
done

if [ "$failed" -gt 0 ]; then
  echo "failed targets:$failures"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
