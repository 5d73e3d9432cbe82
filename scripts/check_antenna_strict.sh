#!/usr/bin/env bash
# usage: check_antenna_strict.sh GDS TOP WORK [THREADS]
# Runs the kit's antenna deck with two changes, made at run time on a copy in WORK: a diode, or a driver's drain,
# protects a gate only from the metal layer that joins it to the gate's net upward, and the deck's relaxed ratio
# for a net that has a diode somewhere is not used. The kit's deck counts any diffusion of the net as protection
# from Metal1 up, so a route that reaches its driver only on a higher layer passes there. The judgement of the
# report is scripts/antenna_report.py. Exit 0 only with a complete report and no gate above the tolerance.
set -euo pipefail
cd "$(dirname "$0")/.."

gds=${1:?usage: check_antenna_strict.sh GDS TOP WORK [THREADS]}
top=${2:?top cell}
work=${3:?work folder}
threads=${4:-4}
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

[ -f "$gds" ] || { echo "antenna: ERROR no layout $gds"; exit 2; }
[ -f "$deck_dir/antenna.drc" ] || { echo "antenna: ERROR no antenna deck in $deck_dir"; exit 2; }
command -v klayout > /dev/null || { echo "antenna: ERROR no klayout"; exit 2; }
rm -rf "$work"
mkdir -p "$work"
# KLayout reads a relative report path from the layout's folder
work=$(realpath "$work")

sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$work/strict.drc"

# each change must have taken once, or the kit's deck is not the one this check was written for
changes=$(diff "$deck_dir/antenna.drc" "$work/strict.drc" | grep -c '^>' || true)
if [ "$changes" -ne 4 ] \
    || ! grep -q "put('has_diode', 0)" "$work/strict.drc" \
    || ! grep -q '{ "d" => diode, var => eval(layer.to_s) }' "$work/strict.drc" \
    || ! grep -q "area(d) > 0.16 ? 0 : area(#{var}) / area" "$work/strict.drc"; then
    echo "antenna: ERROR the kit's deck did not take the check's changes ($changes changed lines, 4 expected)"
    exit 2
fi

start=$(date +%s)
status=0
klayout -b -r "$work/strict.drc" -rd input="$(realpath "$gds")" -rd topcell="$top" \
    -rd report="$work/antenna.lyrdb" -rd threads="$threads" > "$work/deck.log" 2>&1 || status=$?
echo "antenna: deck ran $(( $(date +%s) - start )) s on $threads threads, exit $status" | tee "$work/time.txt"
if [ "$status" -ne 0 ] || ! grep -q "Executing rule Ant.i" "$work/deck.log" || [ ! -s "$work/antenna.lyrdb" ]; then
    tail -5 "$work/deck.log"
    echo "antenna: ERROR the deck did not run to its end"
    exit 2
fi
python3 scripts/antenna_report.py "$work/antenna.lyrdb" "$work/antenna.txt"
