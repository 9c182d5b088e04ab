#!/bin/sh
# ============================================================================
# run.sh: build the top testbench and run every entry
# ============================================================================
#
# Usage: tb/run.sh [--simulator] [BUILD_DIR]
# Builds the testbench in Verilator and runs each plusargs entry of
# designs/tru_top.json, or hands each run to tools/sim.sh with --simulator.
# A run passes when its last line is BENCH PASS.

set -e
mode=verilator
if [ "$1" = "--simulator" ]; then
  mode=simulator
  shift
fi
root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:-$root/build/bench}
mkdir -p "$build"

python3 - "$root" > "$build/runs.txt" <<'PY'
import json, sys
design = json.load(open(sys.argv[1] + "/designs/tru_top.json"))
for entry in design["bench"]["plusargs"]:
    print(entry)
PY

# Build
if [ "$mode" = verilator ]; then
  sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
  cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
  python3 - "$root" > "$build/bench.f" <<'PY'
import json, sys
root = sys.argv[1]
design = json.load(open(root + "/designs/tru_top.json"))
for name in design["bench"]["files"] + design["files"]:
    print(root + "/" + name)
PY
  printf '%s\n' "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" >> "$build/bench.f"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps \
    --top-module tru_tb -f "$build/bench.f" -Mdir "$build/obj" -o bench -j 4 > "$build/build.log" 2>&1
fi

# Runs
failed=0
while read -r entry; do
  name=$(echo "$entry" | tr -d '+' | tr ' =' ',=')
  start=$(date +%s.%N)
  if [ "$mode" = verilator ]; then
    (cd "$root" && "$build/obj/bench" $entry +period_ns=8.333) > "$build/$name.log" 2>&1 || true
  else
    seed=$(echo "$entry" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
    "$root/tools/sim.sh" "$build/sim" "${seed:-1}" $entry > "$build/$name.log" 2>&1 || true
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
  printf '%-24s %-5s %6.2f s\n' "$name" "$result" "$(echo "$end - $start" | bc)"
done < "$build/runs.txt"
exit $failed
