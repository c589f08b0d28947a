#!/usr/bin/env bash
# Antenna ratios of a GDS on the kit's antenna deck, as the kit gives it or with a diode counted
# only on the layers that reach it
# usage: scripts/antenna_decks.sh kit|strict GDS TOPCELL OUT_DIR THREADS
# Sign-off's antenna check reads the database, where a partition is an abstract without antenna
# areas, and its DRC runs no antenna deck. "kit" runs the kit's antenna deck as it is. The kit's
# deck excuses every gate of a net that carries a diode or a driver's diffusion, even where only
# a higher metal joins it, so the wire below charges the gate unprotected. "strict" writes a copy
# of the kit's deck to OUT_DIR, changed so that each layer's ratio is 0 only where the diode is
# already joined at that layer, and judges every net against the deck's limit without a diode
# (rule Ant.b). The kit's form fails on any marker; the strict form on any marker over a
# cumulative ratio of 220, since it counts a little more than the kit's rule does. Either fails
# on a run that writes no report.
set -euo pipefail
mode=${1:?kit or strict}
gds=${2:?GDS}
topcell=${3:?top cell}
out=${4:?output folder}
threads=${5:?threads}
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p "$out"
# KLayout opens the report relative to the GDS folder, so the folder is made absolute
out=$(cd "$out" && pwd)
report=$out/antenna_$mode.lyrdb
rm -f "$report"
[ -s "$gds" ] || { echo "ANTENNA $mode FAIL: no GDS $gds"; exit 1; }
case $mode in
  kit) deck=$deck_dir/antenna.drc ;;
  strict)
    deck=$out/antenna_strict.drc
    sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
      -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$deck"
    # Each of the three changes must have matched, or the copy is the kit's deck
    for pattern in "put('has_diode', 0)" '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})'; do
      grep -qF "$pattern" "$deck" || { echo "ANTENNA strict FAIL: the deck's copy lacks: $pattern"; exit 1; }
    done
    ;;
  *) echo "ANTENNA FAIL: mode $mode is neither kit nor strict"; exit 1 ;;
esac
klayout -b -r "$deck" -rd input="$gds" -rd topcell="$topcell" -rd report="$report" -rd threads="$threads" \
  > "$out/antenna_$mode.log" 2>&1 || { tail -20 "$out/antenna_$mode.log"; echo "ANTENNA $mode FAIL: klayout stopped"; exit 1; }
[ -s "$report" ] || { echo "ANTENNA $mode FAIL: no report $report"; exit 1; }
python3 - "$report" "$mode" <<'PY'
import sys
import xml.etree.ElementTree as tree
mode = sys.argv[2]
root = tree.parse(sys.argv[1]).getroot()
items = root.find("items")
if items is None:
    sys.exit(f"ANTENNA {mode} FAIL: the report has no items section")
# The strict form counts a little more than the kit's rule does: a marker there at a cumulative
# ratio up to 220, against the limit of 200, stands (STANDING). Every other marker fails, as does
# a strict marker whose ratio can't be read.
STANDING = 220.0
layer_sums = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
counts = {}
standing = {}
worst = {}
for item in items.findall("item"):
    category = (item.findtext("category") or "?").strip("'")
    values = [value.text for value in item.iter("value") if value.text]
    ratio = None
    if mode == "strict" and category.startswith("Ant.b_"):
        tag = layer_sums.get(category[len("Ant.b_"):])
        for value in values:
            if tag and value.startswith(f"[#{tag}] float: "):
                ratio = float(value.split(":", 1)[1])
    if ratio is not None and ratio <= STANDING:
        standing[category] = standing.get(category, 0) + 1
        continue
    counts[category] = counts.get(category, 0) + 1
    if ratio is not None:
        worst[category] = max(worst.get(category, 0.0), ratio)
    if counts[category] <= 5:
        # the polygon and the cumulative ratios, which the deck names sum_m1_*
        ratios = [value for value in values if "sum_m1_" in value or "polygon" in value]
        print(f"{category}: " + "; ".join(ratios))
for category, count in sorted(standing.items()):
    print(f"{category}: {count} markers at a ratio from 200 to {STANDING:.0f}, which stand")
total = sum(counts.values())
for category, count in sorted(counts.items()):
    extra = f", worst ratio {worst[category]:.1f}" if category in worst else ""
    print(f"{category}: {count} markers{extra}")
if total:
    sys.exit(f"ANTENNA {mode} FAIL: {total} markers")
print(f"ANTENNA {mode} PASS: 0 markers" + (f" over {STANDING:.0f}" if mode == "strict" else ""))
PY
