#!/bin/bash
# A DRC of our own beside sign-off's, which needs 4.5 hours on the top on its own:
# runs the kit's own KLayout DRC runner (libs.tech/klayout/tech/drc/run_drc.py) on a GDS with
# the main rule set, without the extra rules and without density, as sign-off's DRC of the top
# is configured, then reads the markers in every report database that the runs wrote.
#
# The tables are the runner's own: one for each rule file under its rule_decks folders feol,
# beol, geometry, pin and forbidden. Over 1 mm2 the kit's deck checks the filler tables in tiles,
# one tile a thread. On the top's 13 mm2, the Activ filler table at the runner's default of one
# thread a core held 23 GB and 63 GB of swap and had not ended after 13 minutes, and the Metal
# filler table held 12 GB, so those tables run one at a time with HEAVY_THREADS threads, beside the
# other tables, which run in PARTS parallel parts of two threads each.
#
# The kit's SRAM GDS breaks some of the kit's own rules (Metal1 pins off the 5 nm grid), and
# sign-off's DRC passed the partition that holds four of them. So the runner also checks each kit
# SRAM that the GDS places, alone, from the kit's own GDS. A marker of the design that lies inside
# such an instance, and matches one of that lone run's markers to 1 nm in the instance's own
# coordinates, is listed as the kit cell's own and does not fail the check. Every other marker does.
#
# KIT_DRC_TABLES, a list of table names, runs those tables alone, for a run of the filler tables beside
# another job. Such a run can end PARTIAL (exit 3) at best, never PASS.
#
# It passes only when every run ended (with status 1 only where the runner names broken rules),
# the log names every table as completed, no log reports an
# exception, every report database can be read, and no marker is left. Anything else fails.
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
kit_gds=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds
runner=$decks/run_drc.py
heavy="activfiller gatpolyfiller metalnfiller"
python=${PYTHON_EXE:-python3}

[ -f "$gds" ] || { echo "FAIL: no GDS at $gds"; exit 1; }
[ -f "$runner" ] || { echo "FAIL: the kit's DRC runner is missing at $runner"; exit 1; }
rm -rf "$out"
mkdir -p "$out/kit" "$out/design"
gds=$(realpath "$gds")
out=$(realpath "$out")

# The runner names a table by its rule file's name without the two leading section numbers
tables=$(for f in "$decks"/rule_decks/{feol,beol,geometry,pin,forbidden}/*.drc; do
  basename "$f" .drc | cut -d_ -f3-; done | sort -u)
[ -n "$tables" ] || { echo "FAIL: no rule tables found under $decks/rule_decks"; exit 1; }
all_tables=$tables
if [ -n "${KIT_DRC_TABLES:-}" ]; then
  for t in $KIT_DRC_TABLES; do
    echo "$all_tables" | grep -qx "$t" || { echo "FAIL: no table $t among the kit's"; exit 1; }
  done
  tables=$(echo $KIT_DRC_TABLES | tr ' ' '\n' | sort -u)
  echo "tables named: $(echo $tables | wc -w) of $(echo $all_tables | wc -w), the rest not run"
fi
subset=""
[ "$tables" = "$all_tables" ] || subset=$(for t in $tables; do echo -n " --table=$t"; done)
light=""
heavy_named=""
for t in $tables; do
  case " $heavy " in *" $t "*) heavy_named="$heavy_named $t" ;; *) light="$light --table=$t" ;; esac
done
echo "tables: $(echo $tables | wc -w), of which one at a time: $heavy"

run() {  # run FOLDER NAME PARTS RUNNER-OPTIONS...
  local folder=$1 name=$2 mp=$3
  shift 3
  python3 "$runner" --run_dir="$folder/$name" --mp="$mp" \
    --run_mode=deep --disable_extra_rules --no_density "$@" > "$folder/$name.log" 2>&1
  echo "$name: status $? after $((SECONDS - start)) s" >> "$folder/status.txt"
}

# Kit SRAMs that the GDS places, each alone
start=$SECONDS
kit_cells=$("$python" -c '
import glob, os, sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
names = {os.path.basename(f)[:-4] for f in glob.glob(sys.argv[2] + "/*.gds")}
print(" ".join(sorted(c.name for c in layout.each_cell() if c.name in names)))' "$gds" "$kit_gds") \
  || { echo "FAIL: the GDS cannot be read"; exit 1; }
echo "kit SRAMs placed: ${kit_cells:-none}"
touch "$out/kit/status.txt"
for cell in $kit_cells; do
  run "$out/kit" "$cell" 2 --path="$kit_gds/$cell.gds" --topcell="$cell" $subset
done

# An empty table list would make the runner run every table
[ -z "$light" ] || run "$out/design" parts "$parts" --path="$gds" --topcell="$top" --density_thr=2 $light &
(for t in $heavy_named; do run "$out/design" "$t" 1 --path="$gds" --topcell="$top" --density_thr="$heavy_threads" --table="$t"; done) &
wait
cat "$out/kit/status.txt" "$out/design/status.txt"

"$python" - "$out" "$gds" "$kit_cells" "$(echo $all_tables | wc -w)" $tables <<'PYTHON'
import glob, re, sys
import klayout.db as db
import klayout.rdb as rdb

out, gds, kit_cells, all_count, tables = sys.argv[1], sys.argv[2], sys.argv[3].split(), int(sys.argv[4]), sys.argv[5:]
failed = []

# Runs end with status 0, or 1 where the runner names the rules that it found broken
def read_status(folder):
    for line in open(folder + "/status.txt"):
        match = re.fullmatch(r"(\S+): status (\d+) after \d+ s", line.strip())
        if not match:
            failed.append(f"unparsed status line in {folder}: {line.strip()}")
        elif match.group(2) == "1":
            if "Violated rules are" not in open(f"{folder}/{match.group(1)}.log", errors="replace").read():
                failed.append(f"run {line.strip()} in {folder}, with no rules named as broken")
        elif match.group(2) != "0":
            failed.append(f"run {line.strip()} in {folder}")

def completed(logs):
    done = set()
    for log in logs:
        text = open(log, errors="replace").read()
        done.update(re.findall(r"tables? '([a-z0-9_]+)' completed in", text))
        if "generated an exception" in text or "Traceback" in text:
            failed.append(f"{log} reports an exception")
    return done

def box_of(value):
    for test, get in (("is_box", "box"), ("is_polygon", "polygon"), ("is_edge_pair", "edge_pair"),
                      ("is_edge", "edge"), ("is_path", "path")):
        if getattr(value, test)():
            shape = getattr(value, get)()
            return shape if test == "is_box" else shape.bbox()
    return None

def markers(folder):
    """(rule, cell, box in um) of every value of every item, one entry per value"""
    found = []
    databases = sorted(glob.glob(folder + "/**/*.lyrdb", recursive=True))
    if not databases:
        failed.append(f"no report database in {folder}")
    for path in databases:
        database = rdb.ReportDatabase("")
        try:
            database.load(path)
        except Exception as error:
            failed.append(f"{path} cannot be read: {error}")
            continue
        cells = {cell.rdb_id(): cell.name() for cell in database.each_cell()}
        rules = {category.rdb_id(): category.name() for category in database.each_category()}
        for item in database.each_item():
            values = list(item.each_value())
            if not values:
                failed.append(f"a marker of {rules[item.category_id()]} in {path} has no shape")
            for value in values:
                box = box_of(value)
                if box is None:
                    failed.append(f"a marker of {rules[item.category_id()]} in {path} has a shape this check cannot place")
                    continue
                found.append((rules[item.category_id()], cells[item.cell_id()], box))
    return found

def key(rule, box):
    return (rule, round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))

# Markers of each kit SRAM alone, in its own coordinates
own = {}
read_status(out + "/kit")
for cell in kit_cells:
    done_kit = completed([f"{out}/kit/{cell}.log"] + glob.glob(f"{out}/kit/{cell}/*.log"))
    missing = [t for t in tables if t not in done_kit]
    if missing:
        failed.append(f"lone run of {cell}: tables with no completion line: {', '.join(missing)}")
    own[cell] = set()
    for rule, where, box in markers(f"{out}/kit/{cell}"):
        if where != cell:
            failed.append(f"the lone run of {cell} reports {rule} in its subcell {where}, which this check cannot place")
        own[cell].add(key(rule, box))

read_status(out + "/design")
done = completed(glob.glob(out + "/design/*.log") + glob.glob(out + "/design/*/*.log"))
missing = [t for t in tables if t not in done]
if missing:
    failed.append("tables with no completion line: " + ", ".join(missing))

# Kit SRAM instances below each cell, with their transformations in database units
layout = db.Layout()
layout.read(gds)
kit_index = {layout.cell_by_name(name) for name in kit_cells}
holds = {cell.cell_index(): bool(kit_index & set(cell.called_cells())) for cell in layout.each_cell()}
placed = {}

def kit_below(index):
    if index not in placed:
        found = []
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            if child in kit_index:
                found += [(child, trans) for trans in instance.cell_inst.each_cplx_trans()]
            elif holds[child]:
                below = kit_below(child)
                for trans in instance.cell_inst.each_cplx_trans():
                    found += [(cell, trans * inner) for cell, inner in below]
        placed[index] = found
    return placed[index]

unit = db.CplxTrans(layout.dbu)
design = {}
kit_own = {}
for rule, where, box in markers(out + "/design"):
    if where in own:
        kept = key(rule, box) in own[where]
        target = kit_own if kept else design
        target.setdefault(key(rule, box) + (where,), rule)
        continue
    index = layout.cell_by_name(where) if layout.has_cell(where) else None
    if index is None:
        failed.append(f"{rule}: marker in cell {where}, which the GDS does not hold")
        continue
    centre = box.center()
    matched = None
    for cell, trans in kit_below(index):
        full = unit * trans * unit.inverted()
        outline = layout.cell(cell).dbbox().transformed(full)
        if outline.contains(centre):
            local = box.transformed(full.inverted())
            if key(rule, local) in own[layout.cell(cell).name]:
                matched = layout.cell(cell).name
                break
    target = kit_own if matched else design
    target.setdefault(key(rule, box) + (where,), rule)

def per_rule(found):
    counts = {}
    for rule in found.values():
        counts[rule] = counts.get(rule, 0) + 1
    return counts

print(f"tables completed: {len(done & set(tables))} of {len(tables)}")
for cell in kit_cells:
    print(f"{cell} alone: {len(own[cell])} markers")
print(f"markers of the kit SRAMs' own, inside their instances: {len(kit_own)}")
for rule, count in sorted(per_rule(kit_own).items()):
    print(f"  {rule}: {count}")
print(f"markers of the design: {len(design)}")
for rule, count in sorted(per_rule(design).items()):
    print(f"  {rule}: {count}")
for reason in failed:
    print("FAIL: " + reason)
if design:
    print(f"FAIL: {len(design)} markers")
if failed or design:
    sys.exit(1)
if len(tables) < all_count:
    print(f"PARTIAL: 0 markers of the design in the {len(tables)} tables named, of {all_count}; the rest were not run")
    sys.exit(3)
print(f"PASS: 0 markers of the design, every table completed")
PYTHON
