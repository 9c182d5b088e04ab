#!/bin/sh
# ============================================================================
# run.sh: build the top testbench and run every entry
# ============================================================================
#
# Usage: tb/run.sh [--verilator] [--period NS] [--design FILE] [--plusargs ARGS]
#                  [BUILD_DIR]
# Runs each plusargs entry of the design description (designs/tru_top.json
# unless --design names another) in the project's simulator through
# tools/sim.sh, or with --verilator in a Verilator build as the sign-off
# command makes it. clk_core runs at the period given by --period, else at the
# first clock's period_ns of the design description. --plusargs adds
# arguments to every run (+lnk_ppm=..., for example). A run passes when the
# last line of its output is BENCH PASS; the simulator's messages go to a
# file of their own.

set -e
mode=simulator
period=
design=designs/tru_top.json
extra=
while [ $# -gt 0 ]; do
  case "$1" in
    --verilator) mode=verilator; shift ;;
    --period)    period=$2; shift 2 ;;
    --design)    design=$2; shift 2 ;;
    --plusargs)  extra=$2; shift 2 ;;
    -*)          echo "run.sh: unknown option $1" >&2; exit 2 ;;
    *)           break ;;
  esac
done
root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:-$root/build/bench}
mkdir -p "$build"
test -f "$root/$design" || { echo "run.sh: no design description $design" >&2; exit 2; }

if [ -z "$period" ]; then
  period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
           "$root/$design")
fi
case "$period" in
  ''|*[!0-9.]*) echo "run.sh: period '$period' is not a number of ns" >&2; exit 2 ;;
esac

python3 - "$root/$design" > "$build/runs.txt" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
for entry in design["bench"]["plusargs"]:
    print(entry)
PY

# Build
if [ "$mode" = verilator ]; then
  sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
  cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
  python3 - "$root" "$root/$design" > "$build/bench.f" <<'PY'
import json, sys
root = sys.argv[1]
design = json.load(open(sys.argv[2]))
for name in design["bench"]["files"] + design["files"]:
    print(root + "/" + name)
PY
  printf '%s\n' "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" >> "$build/bench.f"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps \
    --top-module tru_tb -f "$build/bench.f" -Mdir "$build/obj" -o bench -j 4 > "$build/build.log" 2>&1 ||
    { tail -n 20 "$build/build.log"; exit 2; }
fi

# Runs
echo "core period $period ns, design $design, $mode${extra:+, plusargs $extra}"
failed=0
total_start=$(date +%s.%N)
while read -r entry; do
  name=$(echo "$entry" | tr -d '+' | tr ' =' ',=')
  start=$(date +%s.%N)
  if [ "$mode" = verilator ]; then
    (cd "$root" && "$build/obj/bench" $entry $extra +period_ns=$period) > "$build/$name.log" 2>&1 || true
  else
    seed=$(echo "$entry" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
    "$root/tools/sim.sh" "$build/sim_$name" "${seed:-1}" "$period" "$design" $entry $extra \
      > "$build/$name.log" 2> "$build/$name.err" || true
  fi
  end=$(date +%s.%N)
  # Verilator prints its own run report after $finish, so its lines are skipped.
  last=$(grep -v '^- ' "$build/$name.log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$build/$name.log"; then
    result=pass
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-24s %-5s %6.2f s  %s\n' "$name" "$result" "$(echo "$end - $start" | bc)" \
    "$(grep -m 1 'BENCH FAIL' "$build/$name.log" | cut -c 1-120)"
done < "$build/runs.txt"
printf 'bench at %s ns: %d of %d runs failed, %.1f s of runs\n' "$period" "$failed" \
  "$(wc -l < "$build/runs.txt")" "$(echo "$(date +%s.%N) - $total_start" | bc)"
exit $failed
