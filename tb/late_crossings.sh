#!/bin/bash
# ============================================================================
# late_crossings.sh: bench runs on copies with slower crossings
# ============================================================================
#
# Usage: tb/late_crossings.sh BUILD_DIR [PATCH...]
# Each patch of tests/crossings (or each one named) gives some synchronisers
# of a design one more stage, the extra edge that a crossing can take in
# silicon. Its header names the design description, the run and its
# plusargs, the clk_core periods, the plusargs of the same run as it stood
# before the rule it checks was set, and a part of the BENCH FAIL line that
# that run prints. The copy must pass the run at every period, and fail it
# with that line under the earlier plusargs.

set -e
mode=simulator
test $# -ge 1 || { echo "usage: tb/late_crossings.sh BUILD_DIR [PATCH...]" >&2; exit 2; }
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$1"
build=$(cd "$1" && pwd)
shift
if [ $# -eq 0 ]; then
  set -- "$root"/tests/crossings/*.patch
fi
test -f "$1" || { echo "late_crossings.sh: no crossing patch found" >&2; exit 2; }

field() {
  sed -n "s/^# $2: *//p" "$1" | head -n 1
}

. "$root/tb/design_copy.sh"

# Last line of a run that passed, or the first failure
verdict() {
  if grep -q "BENCH FAIL" "$1"; then
    grep -m 1 "BENCH FAIL" "$1" | cut -c 1-160
  else
    last=$(grep -v '^- ' "$1" | tail -n 1)
    echo "${last:-no output}"
  fi
}

failed=0
for patch in "$@"; do
  name=$(basename "$patch" .patch)
  design=$(field "$patch" design)
  run=$(field "$patch" run)
  periods=$(field "$patch" periods)
  before=$(field "$patch" before)
  expect=$(field "$patch" expect)
  out="$build/$name"
  mkdir -p "$out"
  if [ -z "$design" ] || [ -z "$run" ] || [ -z "$periods" ] || [ -z "$before" ] || [ -z "$expect" ]; then
    echo "CROSSING ERROR $name: header lacks design, run, periods, before or expect"
    failed=1
    continue
  fi
  if ! build_copy "$design" "$patch" "$out/copy" > "$out/build.txt" 2>&1; then
    echo "CROSSING ERROR $name: the copy does not build or the patch does not apply"
    failed=1
    continue
  fi

  for period in $periods; do
    log="$out/run_$period.log"
    "$root/tools/sim.sh" "$out/sim_$period" 1 "$period" "$out/copy/design.json" $run \
      > "$log" 2> "$out/run_$period.err" || true
    result=$(verdict "$log")
    if [ "$result" = "BENCH PASS" ]; then
      echo "crossing pass $name at $period ns"
    else
      echo "CROSSING FAIL $name at $period ns: $result"
      failed=1
    fi
  done

  period=${periods%% *}
  log="$out/before.log"
  "$root/tools/sim.sh" "$out/sim_before" 1 "$period" "$out/copy/design.json" $run $before \
    > "$log" 2> "$out/before.err" || true
  if grep "BENCH FAIL" "$log" | grep -qF -- "$expect"; then
    echo "crossing seen $name with $before: $(grep "BENCH FAIL" "$log" | grep -F -m 1 -- "$expect" | cut -c 1-150)"
  else
    echo "CROSSING MISSED $name: $run $before did not print '$expect': $(verdict "$log")"
    failed=1
  fi
done
exit $failed
