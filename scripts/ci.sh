#!/bin/bash
# =============================================================================
# ci.sh : run make targets in order and count the results
# =============================================================================
set -u

passed=0
failed=0
failures=""

for target in "$@"; do
  echo "=== make $target"
  if make --no-print-directory "$target"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures="$failures $target"
  fi
done

if [ "$failed" -gt 0 ]; then
  echo "failed targets:$failures"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
