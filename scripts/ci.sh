#!/bin/bash
# Runs each continuous-integration step, goes on past a failure, and closes with the count. The patched
# sources are made first; then four lanes of independent steps run side by side, each lane in order, with
# its output in a log of its own that is printed, lane by lane, when all have ended.
set -u
out=build/ci
rm -rf "$out"
mkdir -p "$out"

# step LANE NAME COMMAND...: runs the command, and writes the step's result and seconds to the lane's file
step() {
  local lane=$1 name=$2
  shift 2
  local start=$SECONDS
  echo "== $name: $*"
  if "$@"; then
    echo "== $name: passed ($((SECONDS - start)) s)"
    echo "$name passed $((SECONDS - start))" >> "$out/$lane.results"
  else
    echo "== $name: FAILED ($((SECONDS - start)) s)"
    echo "$name FAILED $((SECONDS - start))" >> "$out/$lane.results"
  fi
}

lane_sources() { step sources sources make compact-sources; }

# Coverage and mutants run on the compact sources alone. Release 1.0's sources no longer change, so they take the
# design and testbench checks here, and make signoff runs the rest.
superseded_checks=lock,design,bench
lane_bench() { step bench bench make bench BENCH_CHECKS=$superseded_checks; }
lane_release2() { step release2 compact-bench make compact-bench; }
lane_layout() {
  step layout unit make unit
  step layout scan-order make scan-order-test
  step layout wide-space make wide-space-test
  step layout place make place
  step layout prove make prove
  step layout early make early
  step layout floorplan make check-floorplan
}

lane_compact() {
  step compact compact-place make compact-place
  step compact compact-early make compact-early
  step compact compact-floorplan make compact-check-floorplan COMPACT_PLACED_DEF=build/compact/pnr/6_spares.def COMPACT_PLACED_STAGE=placed
  step compact decoder-case make compact-decoder-case
  step compact compact-unit make compact-unit
}

lanes=(bench release2 layout compact)
lane_sources > "$out/sources.log" 2>&1
cat "$out/sources.log"
for lane in "${lanes[@]}"; do
  "lane_$lane" > "$out/$lane.log" 2>&1 &
done
wait
for lane in "${lanes[@]}"; do
  echo "==== lane $lane"
  cat "$out/$lane.log"
done

# every step must have written its line: a lane that died part way fails
expected=15
passed=0
failed=0
failures=()
results=("$out/sources.results")
for lane in "${lanes[@]}"; do
  results+=("$out/$lane.results")
done
while read -r name result seconds; do
  echo "step $name: $result, $seconds s"
  if [ "$result" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done < <(cat "${results[@]}")
reported=$((passed + failed))
if ((reported != expected)); then
  failed=$((failed + expected - reported))
  failures+=("missing results: $reported of $expected steps reported")
fi
if ((failed)); then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed, $SECONDS s"
((failed == 0))
