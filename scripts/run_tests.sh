#!/usr/bin/env bash
# ============================================================================
# run_tests.sh    CI test sequence of dundeen_cbc
# ============================================================================

set -uo pipefail

log_dir=${TEST_LOG_DIR:-build/test}
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

# Each step runs to the end even when an earlier one failed, so one CI run
# shows every failure.
step() {
  local name=$1
  shift
  local start=$(date +%s)
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  ($(( $(date +%s) - start )) s)"
    tail -n 30 "$log_dir/$name.log"
  fi
}

# Steps
step model-test      make model-test
step vectors         make vectors-check
step function        make function
step xcheck          make xcheck
step tracker-depths  make tracker-depths
step flow            make place
step early           make early
step floorplan       make check-floorplan
step scan            make check-scan
step scan-shift      make scan-shift

echo
[ "$failed" = 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
