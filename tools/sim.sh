#!/bin/sh
# ============================================================================
# sim.sh: top testbench runs in Poppy
# ============================================================================
#
# Usage: tools/sim.sh BUILD_DIR SEED PERIOD_NS DESIGN PLUSARGS...
# Compiles and runs one testbench run in four states, with clk_core at
# PERIOD_NS. The file list comes from the design description DESIGN
# (designs/tru_top.json, for example), with the kit's SRAM and cell models;
# paths in it are taken from the repository's root unless absolute.

set -e
build=$1
seed=$2
period=$3
design=$4
shift 4

root=$(cd "$(dirname "$0")/.." && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

python3 - "$root" "$design" > "$build/bench.f" <<'PY'
import json, os, sys
root = sys.argv[1]
design = json.load(open(os.path.join(root, sys.argv[2])))
for name in design["bench"]["files"] + design["files"]:
    print(os.path.join(root, name))
PY
cat >> "$build/bench.f" <<LIST
$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$cells/sg13g2_stdcell.v
$cells/sg13g2_udp.v
LIST

cd "$root"
exec poppy sim -f "$build/bench.f" -DFUNCTIONAL --top tru_tb --threads 1 --build-threads 1 --seed "$seed" \
  "$@" +period_ns="$period"
