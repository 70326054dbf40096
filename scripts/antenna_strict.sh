#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 GDS TOP_CELL OUTPUT_DIR" >&2
  exit 1
fi
gds=$1
top=$2
out=$3
threads=${ANTENNA_THREADS:-2}
python=${PYTHON_EXE:-python3}
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

fail() {
  echo "antenna_strict: FAIL: $*" >&2
  exit 1
}

[ -f "$gds" ] || fail "no GDS at $gds"
[ -f "$decks/antenna.drc" ] || fail "no antenna deck at $decks"
command -v klayout >/dev/null || fail "klayout not found"
mkdir -p "$out"
deck=$out/antenna_strict.drc
report=$out/antenna_strict.lyrdb
log=$out/antenna_strict.log
rm -f "$deck" "$report" "$log"

# STRICT DECK
# The kit's deck passes every gate whose net reaches a diffusion, even where
# only a higher metal joins the driver. This copy counts a layer's area until
# a diffusion is joined at or below it, and holds every gate to the limit
# without a diode (Ant.b, 200). A deck that no longer takes the edits
# would quietly check the kit's rule, so every edit is counted.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$deck"
[ "$(grep -c "put('has_diode', 0)" "$deck")" = 1 ] || fail "diode flag edit missed in $deck"
[ "$(grep -c '{ "d" => diode, var =>' "$deck")" = 1 ] || fail "diode layer edit missed in $deck"
[ "$(grep -c 'area(d) > 0.16 ? 0 : area(#{var})' "$deck")" = 1 ] || fail "ratio edit missed in $deck"
[ "$(grep -c "^script_dir = '$decks'" "$deck")" = 1 ] || fail "script_dir edit missed in $deck"

# ANTENNA RUN
echo "antenna_strict: $gds ($top), $threads threads, log $log"
klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" -rd report="$report" \
  -rd threads="$threads" >"$log" 2>&1 || fail "klayout exited with $?, see $log"
[ -s "$report" ] || fail "no report at $report"

# MARKERS BY RULE
# A metal ratio up to 220 against the limit of 200 may stand. Every other
# marker fails.
"$python" - "$report" <<'EOF' || fail "markers over the limit or unreadable report $report"
import re
import sys
import xml.etree.ElementTree as ElementTree

tolerance = 220.0
metal_ratio = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
}
via_ratio = {
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3",
    "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}
rule_tag = {"Ant.b_" + layer: tag for layer, tag in metal_ratio.items()}
rule_tag.update({"Ant.d_" + layer: tag for layer, tag in via_ratio.items()})
expected = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + list(rule_tag)

try:
    root = ElementTree.parse(sys.argv[1]).getroot()
except (OSError, ElementTree.ParseError) as error:
    print(f"cannot read report: {error}")
    sys.exit(1)

rules = [category.findtext("name") for category in root.iter("category") if category.find("name") is not None]
missing = [rule for rule in expected if rule not in rules]
if missing:
    print("rules missing from the report: " + " ".join(missing))
    sys.exit(1)

markers = {rule: 0 for rule in rules}
worst = {}
failing = {rule: 0 for rule in rules}
value_pattern = re.compile(r"\[#(\w+)\] float: (\S+)")
for item in root.iter("item"):
    rule = (item.findtext("category") or "").strip("'")
    if rule not in markers:
        print(f"marker of unknown rule '{rule}'")
        sys.exit(1)
    markers[rule] += 1
    values = {}
    for value in item.iter("value"):
        found = value_pattern.match(value.text or "")
        if found:
            values[found.group(1)] = float(found.group(2))
    tag = rule_tag.get(rule)
    if tag is None:
        failing[rule] += 1
        continue
    if tag not in values:
        print(f"marker of {rule} without its ratio {tag}")
        sys.exit(1)
    worst[rule] = max(worst.get(rule, 0.0), values[tag])
    if not rule.startswith("Ant.b_") or values[tag] > tolerance:
        failing[rule] += 1

print(f"{'rule':<18} {'markers':>8} {'worst ratio':>12} {'failing':>8}")
for rule in rules:
    ratio = f"{worst[rule]:.1f}" if rule in worst else "-"
    print(f"{rule:<18} {markers[rule]:>8} {ratio:>12} {failing[rule]:>8}")
total = sum(failing.values())
print(f"markers {sum(markers.values())}, failing {total}")
sys.exit(1 if total else 0)
EOF
echo "antenna_strict: PASS"
