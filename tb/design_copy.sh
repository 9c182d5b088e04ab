# ============================================================================
# design_copy.sh: patched copy of a design's sources and bench
# ============================================================================
#
# Sourced by the bench scripts, with root and mode set.
# build_copy DESIGN PATCH COPY copies the design description's RTL and bench
# files into COPY, applies PATCH (none if empty), writes COPY/design.json and
# COPY/bench.f, and in Verilator mode builds COPY/obj/bench.

build_copy() {
  design=$1
  patch=$2
  copy=$3
  rm -rf "$copy"
  mkdir -p "$copy"
  python3 - "$root" "$root/$design" "$copy" > "$copy/bench.f" <<'PY'
import json, os, shutil, sys
root, design_file, copy = sys.argv[1:]
design = json.load(open(design_file))
for key, names in (("bench", design["bench"]["files"]), ("rtl", design["files"])):
    copied = []
    for name in names:
        parts = name.split("/")
        for top in ("rtl", "tb"):
            if top in parts:
                local = "/".join(parts[parts.index(top):])
                break
        else:
            sys.exit("design_copy.sh: %s is outside rtl/ and tb/" % name)
        os.makedirs(os.path.dirname(os.path.join(copy, local)), exist_ok=True)
        shutil.copy(os.path.join(root, name), os.path.join(copy, local))
        copied.append(os.path.join(copy, local))
        print(os.path.join(copy, local))
    if key == "bench":
        design["bench"]["files"] = copied
    else:
        design["files"] = copied
json.dump(design, open(os.path.join(copy, "design.json"), "w"), indent=1)
PY
  if [ -n "$patch" ]; then
    patch -p1 -d "$copy" --fuzz=0 --batch --no-backup-if-mismatch --reject-file=- < "$patch" \
      > "$copy/patch.log" 2>&1 || { cat "$copy/patch.log"; return 1; }
  fi
  test "$mode" = verilator || return 0
  sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
  cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
  printf '%s\n' "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" >> "$copy/bench.f"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps \
    --top-module tru_tb -f "$copy/bench.f" -Mdir "$copy/obj" -o bench -j 2 > "$copy/build.log" 2>&1 ||
    { tail -n 20 "$copy/build.log"; return 1; }
}
