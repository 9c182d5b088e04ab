#!/bin/sh
# ============================================================================
# sweep.sh: every bench run at many clock ratios and phases
# ============================================================================
#
# Usage: tb/sweep.sh [--verilator] [--design FILE] [--count N] [--seed S] [--jobs J]
#                    BUILD_DIR
# Runs each plusargs entry of the design description in the project's
# simulator (in a Verilator build with --verilator) in N clock settings drawn
# from seed S: clk_core at 8.333 ns, 7.5 ns or a period between them, clk_lnk
# and clk_ring within 500 ppm of their stated periods, and their first edges
# anywhere in one period. Every run must pass in every setting. The settings
# are written to BUILD_DIR/settings.txt and each failing run's command to
# BUILD_DIR/failed.txt, so that a failure can be repeated.

set -e
mode=simulator
design=designs/tru_top.json
count=24
seed=1
jobs=8
while [ $# -gt 0 ]; do
  case "$1" in
    --verilator) mode=verilator; shift ;;
    --design) design=$2; shift 2 ;;
    --count)  count=$2; shift 2 ;;
    --seed)   seed=$2; shift 2 ;;
    --jobs)   jobs=$2; shift 2 ;;
    -*)       echo "sweep.sh: unknown option $1" >&2; exit 2 ;;
    *)        break ;;
  esac
done
test $# -eq 1 || { echo "usage: tb/sweep.sh [--verilator] [--design FILE] [--count N] [--seed S] [--jobs J] BUILD_DIR" >&2; exit 2; }
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$1"
build=$(cd "$1" && pwd)

if [ "$mode" = verilator ]; then
  python3 - "$root" "$root/$design" > "$build/bench.f" <<'PY'
import json, sys
root = sys.argv[1]
design = json.load(open(sys.argv[2]))
for name in design["bench"]["files"] + design["files"]:
    print(root + "/" + name)
PY
  sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
  cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
  printf '%s\n' "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" >> "$build/bench.f"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps \
    --top-module tru_tb -f "$build/bench.f" -Mdir "$build/obj" -o bench -j 4 > "$build/build.log" 2>&1 ||
    { tail -n 20 "$build/build.log"; exit 2; }
fi

# Settings: number, core period, link ppm, ring ppm, link phase, ring phase
python3 - "$count" "$seed" > "$build/settings.txt" <<'PY'
import random, sys
count, seed = int(sys.argv[1]), int(sys.argv[2])
draw = random.Random(seed)
for number in range(count):
    period = (8.333, 7.5, round(draw.uniform(7.5, 8.333), 3))[number % 3]
    print(number, period, round(draw.uniform(-500, 500)), round(draw.uniform(-500, 500)),
          round(draw.uniform(0, 10), 3), round(draw.uniform(0, 50), 3))
PY
python3 - "$root/$design" > "$build/runs.txt" <<'PY'
import json, sys
for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(entry)
PY

# One command per run and setting
: > "$build/commands.txt"
while read -r number period lppm rppm lphase rphase; do
  while read -r entry; do
    name=$(echo "$entry" | tr -d '+' | tr ' =' ',=')
    clocks="+lnk_ppm=$lppm +ring_ppm=$rppm +lnk_phase_ns=$lphase +ring_phase_ns=$rphase"
    log=$build/$number.$name.log
    if [ "$mode" = verilator ]; then
      echo "cd $root && $build/obj/bench $entry $clocks +period_ns=$period > $log 2>&1"
    else
      echo "$root/tools/sim.sh $build/sim/$number.$name 1 $period $design $entry $clocks > $log 2> $log.err"
    fi >> "$build/commands.txt"
  done < "$build/runs.txt"
done < "$build/settings.txt"
start=$(date +%s)
tr '\n' '\0' < "$build/commands.txt" | xargs -0 -P "$jobs" -I{} sh -c '{} || true'

# Tally: a run passes when its last line is BENCH PASS with no BENCH FAIL
: > "$build/failed.txt"
runs=0
failed=0
while read -r command; do
  log=$(echo "$command" | sed 's/.*> \([^ ]*\) 2>.*$/\1/')
  runs=$((runs + 1))
  last=$(grep -v '^- ' "$log" 2>/dev/null | tail -n 1)
  if [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
    failed=$((failed + 1))
    echo "$command" >> "$build/failed.txt"
    printf 'FAIL %s: %s\n' "$(basename "$log" .log)" "$(grep -m 1 'BENCH FAIL' "$log" | cut -c 1-140)"
  fi
done < "$build/commands.txt"
printf 'sweep of %s: %d runs in %d settings (seed %s), %d failed, %d s\n' "$design" "$runs" "$count" "$seed" \
  "$failed" "$(( $(date +%s) - start ))"
test "$failed" -eq 0
