#!/bin/bash
# Stand-in for the top's DRC while the sign-off command cannot judge it (see signoff/pending):
# runs the kit's own KLayout DRC runner (libs.tech/klayout/tech/drc/run_drc.py) on a GDS with
# the main rule set, without the extra rules and without density, as sign-off's DRC of the top
# is configured, then counts the markers in every report database that the runs wrote.
#
# The tables are the runner's own: one for each rule file under its rule_decks folders feol,
# beol, geometry, pin and forbidden. Over 1 mm2 the kit's deck checks the filler tables in tiles,
# one tile a thread. On the top's 13 mm2, the Activ filler table at the runner's default of one
# thread a core held 23 GB and 63 GB of swap and had not ended after 13 minutes, and the Metal
# filler table held 12 GB, so those tables run one at a time with HEAVY_THREADS threads, beside the
# other tables, which run in PARTS parallel parts of two threads each.
#
# It passes only when every run ended with status 0, the log names every table as completed,
# no log reports an exception, every report database can be read, and all of them hold zero
# items. Anything else fails.
#
# usage: checks/kit_drc.sh GDS TOPCELL OUTDIR [PARTS [HEAVY_THREADS]]
set -u
if [ $# -lt 3 ]; then
  echo "usage: $0 GDS TOPCELL OUTDIR [PARTS [HEAVY_THREADS]]" >&2
  exit 2
fi
gds=$1
top=$2
out=$3
parts=${4:-8}
heavy_threads=${5:-4}
decks=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc
runner=$decks/run_drc.py
heavy="activfiller gatpolyfiller metalnfiller"

[ -f "$gds" ] || { echo "FAIL: no GDS at $gds"; exit 1; }
[ -f "$runner" ] || { echo "FAIL: the kit's DRC runner is missing at $runner"; exit 1; }
rm -rf "$out"
mkdir -p "$out"
gds=$(realpath "$gds")
out=$(realpath "$out")

# The runner names a table by its rule file's name without the two leading section numbers
tables=$(for f in "$decks"/rule_decks/{feol,beol,geometry,pin,forbidden}/*.drc; do
  basename "$f" .drc | cut -d_ -f3-; done | sort -u)
[ -n "$tables" ] || { echo "FAIL: no rule tables found under $decks/rule_decks"; exit 1; }
light=""
for t in $tables; do
  case " $heavy " in *" $t "*) ;; *) light="$light --table=$t" ;; esac
done
echo "tables: $(echo $tables | wc -w), of which one at a time: $heavy"

run() {  # run NAME PARTS TABLE-OPTIONS...
  local name=$1 mp=$2
  shift 2
  python3 "$runner" --path="$gds" --topcell="$top" --run_dir="$out/$name" --mp="$mp" \
    --run_mode=deep --disable_extra_rules --no_density "$@" > "$out/$name.log" 2>&1
  echo "$name: status $? after $((SECONDS - start)) s" >> "$out/status.txt"
}

start=$SECONDS
run parts "$parts" --density_thr=2 $light &
(for t in $heavy; do run "$t" 1 --density_thr="$heavy_threads" --table="$t"; done) &
wait
cat "$out/status.txt"

python3 - "$out" $tables <<'EOF'
import glob, re, sys
import xml.etree.ElementTree as ET
out, tables = sys.argv[1], sys.argv[2:]
failed = []
for line in open(out + "/status.txt"):
    if not line.strip().endswith(" s") or " status 0 " not in line:
        failed.append("run " + line.strip())
logs = sorted(glob.glob(out + "/*.log"))
done = set()
for log in logs:
    text = open(log, errors="replace").read()
    done.update(re.findall(r"tables? '([a-z0-9_]+)' completed in", text))
    if "generated an exception" in text or "Traceback" in text:
        failed.append(f"{log} reports an exception")
missing = [t for t in tables if t not in done]
if missing:
    failed.append("tables with no completion line: " + ", ".join(missing))
dbs = sorted(glob.glob(out + "/**/*.lyrdb", recursive=True))
if not dbs:
    failed.append("the runs wrote no report database")
total = 0
for db in dbs:
    try:
        items = ET.parse(db).getroot().find("items")
    except ET.ParseError as error:
        failed.append(f"{db} cannot be read: {error}")
        continue
    if items is None:
        failed.append(f"{db} has no items section")
        continue
    per_rule = {}
    for item in items.findall("item"):
        rule = (item.findtext("category") or "?").strip("'")
        per_rule[rule] = per_rule.get(rule, 0) + 1
    count = sum(per_rule.values())
    total += count
    print(f"{db}: {count} markers")
    for rule, n in sorted(per_rule.items()):
        print(f"  {rule}: {n}")
print(f"tables completed: {len(done & set(tables))} of {len(tables)}")
for reason in failed:
    print("FAIL: " + reason)
if total:
    print(f"FAIL: {total} markers in {len(dbs)} report database(s)")
if failed or total:
    sys.exit(1)
print(f"PASS: 0 markers in {len(dbs)} report database(s), every table completed")
EOF
