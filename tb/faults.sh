#!/bin/bash
# ============================================================================
# faults.sh: bench runs on faulty RTL copies
# ============================================================================
#
# Usage: tb/faults.sh [--verilator] [--jobs J] BUILD_DIR [PATCH...]
# Each patch of tests/faults/bench (or each one named) breaks one rule of the
# RTL (one, bench_delay_rounded, breaks the bench's own timing), and its header names the design description, the run, the clk_core
# period, further plusargs and a part of the BENCH FAIL line that the run
# must print. The patch is applied to a copy of the design's RTL, and the run
# must fail with that line in the project's simulator (in a Verilator build
# with --verilator); the same run on the unchanged RTL must pass.

set -e
mode=simulator
jobs=3
while [ $# -gt 0 ]; do
  case "$1" in
    --verilator) mode=verilator; shift ;;
    --jobs) jobs=$2; shift 2 ;;
    -*)     echo "faults.sh: unknown option $1" >&2; exit 2 ;;
    *)      break ;;
  esac
done
test $# -ge 1 || { echo "usage: tb/faults.sh [--verilator] [--jobs J] BUILD_DIR [PATCH...]" >&2; exit 2; }
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$1"
build=$(cd "$1" && pwd)
shift
if [ $# -eq 0 ]; then
  set -- "$root"/tests/faults/bench/*.patch
fi
test -f "$1" || { echo "faults.sh: no fault patch found" >&2; exit 2; }

field() {
  sed -n "s/^# $2: *//p" "$1" | head -n 1
}

. "$root/tb/design_copy.sh"

# One fault: the unchanged RTL passes the run, the faulty copy fails it
one_fault() {
  patch=$1
  name=$(basename "$patch" .patch)
  design=$(field "$patch" design)
  run=$(field "$patch" run)
  period=$(field "$patch" period)
  plusargs=$(field "$patch" plusargs)
  expect=$(field "$patch" expect)
  out="$build/$name"
  mkdir -p "$out"
  if [ -z "$design" ] || [ -z "$run" ] || [ -z "$period" ] || [ -z "$expect" ]; then
    echo "FAULT ERROR $name: header lacks design, run, period or expect"
    return 0
  fi
  base="$build/base_$(basename "$design" .json)"
  if ! build_copy "$design" "$patch" "$out/copy" > "$out/build.txt" 2>&1; then
    echo "FAULT ERROR $name: the faulty copy does not build or the patch does not apply"
    return 0
  fi
  if [ "$mode" = verilator ]; then
    (cd "$root" && "$base/obj/bench" $run $plusargs +period_ns=$period) > "$out/good.log" 2>&1 || true
    (cd "$root" && "$out/copy/obj/bench" $run $plusargs +period_ns=$period) > "$out/fault.log" 2>&1 || true
  else
    "$root/tools/sim.sh" "$out/sim_good" 1 "$period" "$base/design.json" $run $plusargs \
      > "$out/good.log" 2> "$out/good.err" || true
    "$root/tools/sim.sh" "$out/sim_fault" 1 "$period" "$out/copy/design.json" $run $plusargs \
      > "$out/fault.log" 2> "$out/fault.err" || true
  fi
  good=$(grep -v '^- ' "$out/good.log" | tail -n 1)
  if [ "$good" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$out/good.log"; then
    echo "FAULT ERROR $name: $run fails on the unchanged RTL: $(grep -m 1 'BENCH FAIL' "$out/good.log")"
  elif grep "BENCH FAIL" "$out/fault.log" | grep -qF -- "$expect"; then
    echo "fault seen $name: $(grep "BENCH FAIL" "$out/fault.log" | grep -F -m 1 -- "$expect" | cut -c 1-150)"
  else
    echo "FAULT MISSED $name: $run did not print the expected failure '$expect'"
  fi
  rm -rf "$out/copy/obj"
}

# Unchanged builds of each design named
for design in $(for patch in "$@"; do field "$patch" design; done | sort -u); do
  base="$build/base_$(basename "$design" .json)"
  test -f "$root/$design" || { echo "faults.sh: no design description $design" >&2; exit 2; }
  build_copy "$design" "" "$base" || exit 2
done

start=$(date +%s)
export root build mode
for patch in "$@"; do
  echo "$patch"
done > "$build/list.txt"
: > "$build/results.txt"
while read -r patch; do
  one_fault "$patch" >> "$build/results.txt" &
  while [ "$(jobs -r | wc -l)" -ge "$jobs" ]; do
    sleep 1
  done
done < "$build/list.txt"
wait
sort "$build/results.txt"
total=$(wc -l < "$build/list.txt")
seen=$(grep -c '^fault seen' "$build/results.txt" || true)
printf 'bench faults: %d of %d seen, %d s\n' "$seen" "$total" "$(( $(date +%s) - start ))"
test "$seen" -eq "$total"
