#!/bin/bash
# runs each continuous-integration step, goes on past a failure, and closes with the count
set -u
passed=0
failed=0
failures=()
step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name: passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "== $name: FAILED"
  fi
}

step bench make bench
step eco1-bench make eco1-bench
step eco1-case make eco1-overflow-case
step eco2-bench make eco2-bench ECO2_BENCH_CHECKS=lock,design,bench
step eco2-case make eco2-hold-case
step unit make unit
step place make place
step prove make prove
step early make early
step floorplan make check-floorplan

if ((failed)); then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
