#!/usr/bin/env bash
# usage: derive_macros.sh KIT_SRAM_DIR OUT_DIR
set -euo pipefail

kit=${1:?kit folder}
out=${2:?output folder}
withdrawn='_512x64_'

[ -d "$kit/lef" ] && [ -d "$kit/lib" ] || { echo "derive_macros: no SRAM views under $kit" >&2; exit 1; }

rm -rf "$out"
mkdir -p "$out/lef" "$out/lib" "$out/gds"

# take a macro by the name inside its LEF, and every view of it
kept=0
for lef in "$kit"/lef/*.lef; do
    name=$(awk '$1 == "MACRO" { print $2; exit }' "$lef")
    [ -n "$name" ] || { echo "derive_macros: $lef names no macro" >&2; exit 1; }
    case $name in *$withdrawn*) continue ;; esac
    for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C; do
        lib=$kit/lib/${name}_$corner.lib
        [ -f "$lib" ] || { echo "derive_macros: $name has no $corner view" >&2; exit 1; }
        ln -s "$lib" "$out/lib/"
    done
    [ -f "$kit/gds/$name.gds" ] || { echo "derive_macros: $name has no GDS" >&2; exit 1; }
    ln -s "$lef" "$out/lef/$name.lef"
    ln -s "$kit/gds/$name.gds" "$out/gds/"
    echo "$name" >> "$out/macros.txt"
    kept=$((kept + 1))
done

# the set must hold the design's macro and nothing of the withdrawn shape
grep -qx RM_IHPSG13_1P_512x32_c2_bm_bist "$out/macros.txt" || { echo "derive_macros: RM_IHPSG13_1P_512x32_c2_bm_bist missing from the kit" >&2; exit 1; }
if grep -l "$withdrawn" "$out"/lef/* "$out"/lib/* >/dev/null 2>&1 || grep -q "$withdrawn" "$out/macros.txt"; then
    echo "derive_macros: a 512x64 view is still in $out" >&2
    exit 1
fi
echo "derive_macros: $kept macros in $out, 512x64 removed"
