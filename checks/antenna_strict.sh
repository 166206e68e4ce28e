#!/bin/bash
# Antenna check with the kit's deck, made stricter at hardened-block edges
#
# The kit's antenna deck decides once, on the whole net, whether a gate has a diode, and then judges every
# metal layer against the limit with a diode. A driver or diode that joins the net only on a higher metal
# therefore protects the lower layers too, although they are etched before it is connected. That is the
# case for a gate at the top that a partition drives, since the partition's abstract gives the check no
# antenna data. This copy of the deck, written at run time, counts a layer's area only where no diode
# or driver has joined the net by that layer, and judges every net against the limit without a diode.
#
# usage: checks/antenna_strict.sh GDS TOPCELL OUTDIR [THREADS]
set -u
if [ $# -lt 3 ]; then
  echo "usage: $0 GDS TOPCELL OUTDIR [THREADS]" >&2
  exit 2
fi
gds=$1
top=$2
out=$3
threads=${4:-2}
decks=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
kit_deck=$decks/antenna.drc

[ -f "$gds" ] || { echo "FAIL: no GDS at $gds"; exit 1; }
[ -f "$kit_deck" ] || { echo "FAIL: the kit's antenna deck is missing at $kit_deck"; exit 1; }
command -v klayout > /dev/null || { echo "FAIL: klayout is not installed"; exit 1; }
rm -rf "$out"
mkdir -p "$out"
out=$(realpath "$out")

# Strict deck
# The copy reads the kit's rule values from the kit's folder, since it no longer lies beside them.
sed -e "s/area(d) > 0.16 ? 1 : 0/0/" \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$kit_deck" > "$out/strict.drc"
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' "area(d) > 0.16 ? 0 : area(#{var})" "script_dir = '$decks'"; do
  count=$(grep -cF "$edit" "$out/strict.drc")
  [ "$count" -eq 1 ] || { echo "FAIL: the kit's deck has changed: '$edit' appears $count times in the copy"; exit 1; }
done

# Run
start=$SECONDS
klayout -b -r "$out/strict.drc" -rd input="$(realpath "$gds")" -rd topcell="$top" \
  -rd report="$out/antenna.lyrdb" -rd threads="$threads" -rd log="$out/deck.log" > "$out/klayout.log" 2>&1
status=$?
echo "strict antenna deck on $top: status $status after $((SECONDS - start)) s"
[ $status -eq 0 ] || { echo "FAIL: the deck stopped with status $status"; tail -5 "$out/klayout.log"; exit 1; }
grep -qi "error\|exception" "$out/klayout.log" && { echo "FAIL: the deck's log reports an error"; grep -i -m5 "error\|exception" "$out/klayout.log"; exit 1; }
grep -q "Executing rule Ant.i" "$out/klayout.log" || { echo "FAIL: the deck's log does not reach its last rule"; exit 1; }

# Markers
python3 - "$out/antenna.lyrdb" <<'PY'
import sys
import xml.etree.ElementTree as tree

try:
    root = tree.parse(sys.argv[1]).getroot()
except (OSError, tree.ParseError) as error:
    print(f"FAIL: the report cannot be read: {error}")
    sys.exit(1)
rules = [category.findtext("name") for category in root.iter("category")]
if "Ant.b_Metal2" not in rules:
    print("FAIL: the report names no rule Ant.b_Metal2, so the cumulative rules did not run")
    sys.exit(1)
# The cumulative ratio that each rule judges, as the deck names it
ratio_names = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
               "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2", "Via1": "sum_v1",
               "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1",
               "TopVia2": "sum_v1_tv2"}
counts = {}
worst = {}
for item in root.find("items").iter("item"):
    rule = item.findtext("category").strip("'")
    counts[rule] = counts.get(rule, 0) + 1
    for value in item.iter("value"):
        text = value.text or ""
        if text.startswith(f"[#{ratio_names.get(rule.split('_')[-1])}] float: "):
            worst[rule] = max(worst.get(rule, 0.0), float(text.split(" float: ")[1]))
for rule in sorted(counts):
    ratio = f", worst cumulative ratio {worst[rule]:.1f}" if rule in worst else ""
    print(f"  {rule}: {counts[rule]} markers{ratio}")
total = sum(counts.values())
if total:
    print(f"FAIL: {total} markers in {len(counts)} rules")
    sys.exit(1)
print(f"PASS: no marker in {len(rules)} rules")
PY
