#!/bin/bash
# A second opinion beside sign-off's LVS of the top, which for a long time gave no verdict: the
# kit's own KLayout LVS runner (libs.tech/klayout/tech/lvs/run_lvs.py) on a level's GDS against a
# schematic that OpenROAD writes from the level's DEF.
#
# SRAMs and hardened blocks are black boxes, compared at their pins: the schematic holds only their
# pin lists, and a run-time copy of the deck blanks them on both sides before the comparison. The
# kit's SRAM layouts do not match their own CDL under the kit's deck. A block is checked by its own
# run of this script, and here its cell is cut down to its pin shapes (checks/lvs_abstract.py),
# because with four whole partitions the top's netlist extraction had not ended after an hour.
#
# It passes only when the runner ends with status 0 inside the time, memory and progress limits,
# its log says the netlists match, and the report database can be read and pairs every circuit.
#
# usage: checks/kit_lvs.sh GDS TOPCELL DEF OUTDIR [BLOCK_LEF BLOCK_DEF]...
set -u
if [ $# -lt 4 ] || [ $(($# % 2)) -ne 0 ]; then
  echo "usage: $0 GDS TOPCELL DEF OUTDIR [BLOCK_LEF BLOCK_DEF]..." >&2
  exit 2
fi
gds=$1
top=$2
def=$3
out=$4
shift 4
hours=${LVS_HOURS:-6}
threads=${LVS_THREADS:-4}
memory_gb=${LVS_MEMORY_GB:-20}
stall_minutes=${LVS_STALL_MINUTES:-60}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2
runner_dir=$kit/libs.tech/klayout/tech/lvs
cell_cdl=$kit/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl
sram_cdl_dir=$kit/libs.ref/sg13g2_sram/cdl

# Inputs and tools
for file in "$gds" "$def" "$runner_dir/run_lvs.py" "$runner_dir/sg13g2.lvs" "$cell_cdl" "$@"; do
  [ -f "$file" ] || { echo "FAIL: no file at $file"; exit 1; }
done
for tool in openroad klayout python3; do
  command -v $tool > /dev/null || { echo "FAIL: $tool is not on the PATH"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"
gds=$(realpath "$gds")
def=$(realpath "$def")
out=$(realpath "$out")
cd "$(dirname "$0")/.."

# Schematic netlists, each block first, since the level instantiates it
write_cdl() {  # write_cdl DEF CDL BLOCK_LEFS BLOCK_CDLS
  LVS_DEF=$1 LVS_CDL=$2 LVS_BLOCK_LEFS=$3 LVS_BLOCK_CDLS=$4 \
    openroad -exit -no_splash -no_init -threads 1 checks/lvs_netlist.tcl > "$2.log" 2>&1
  if [ $? -ne 0 ] || [ ! -s "$2" ]; then
    echo "FAIL: OpenROAD wrote no netlist from $1"
    grep -E "^\[ERROR|^Error" "$2.log"
    exit 1
  fi
}
blocks=""
block_lefs=""
block_cdls=""
layout=$gds
while [ $# -gt 0 ]; do
  block=$(awk '$1 == "DESIGN" {print $2; exit}' "$2")
  write_cdl "$(realpath "$2")" "$out/$block.cdl" "" ""
  python3 checks/lvs_abstract.py "$layout" "$out/$top.gds" $block "$1" || exit 1
  layout=$out/$top.gds
  blocks="$blocks $block"
  block_lefs="$block_lefs $(realpath "$1")"
  block_cdls="$block_cdls $out/$block.cdl"
  shift 2
done
write_cdl "$def" "$out/$top.cdl" "$block_lefs" "$block_cdls"

# One file for the runner: the cells, the pin list of each SRAM and block, and the level
pin_list() {  # pin_list NAME CDL
  awk -v name=$1 '$1 == ".SUBCKT" && $2 == name {keep = 1; print; next}
    keep && /^\+/ {print; next}
    keep {print ".ENDS"; exit}' "$2"
}
srams=$(grep -o '\bRM_IHPSG13_[0-9A-Za-z_]*' "$out/$top.cdl" | sort -u)
{
  cat "$cell_cdl"
  for sram in $srams; do
    pin_list $sram "$sram_cdl_dir/$sram.cdl"
  done
  for block in $blocks; do
    pin_list $block "$out/$block.cdl"
  done
  cat "$out/$top.cdl"
} > "$out/schematic.cdl"
for name in $srams $blocks; do
  grep -q "^\.SUBCKT $name " "$out/schematic.cdl" || { echo "FAIL: no pin list for $name"; exit 1; }
done
echo "schematic: $(grep -c '^X' "$out/$top.cdl") instances at $top, black boxes: $(echo $srams $blocks)"

# The deck's copy flattens every circuit of the layout with no device at any depth (fill cells, vias)
# as soon as the netlist is extracted. Left in, the deck's first purge removes their pins one instance
# at a time, and each removal searches the whole net it was on: on the partition that purge had not
# ended after an hour. The black boxes are blanked first, because a block's pin shapes hold no device
# and that purge would drop it with every connection to it. The schematic's fill cells are flattened
# and its black boxes blanked just before the two netlists are aligned, a block under its name in
# capitals too, since the reader capitalizes the schematic's names and blanking matches case. The
# pieces of a block's pin join by their labels. The deck leaves hierarchical processing on one thread.
cp -r "$runner_dir" "$out/deck"
echo "blocks = %w[$blocks]" > "$out/deck/rule_decks/empty_circuits.lvs"
echo "black_boxes = %w[$(echo $srams $blocks)]" >> "$out/deck/rule_decks/empty_circuits.lvs"
cat >> "$out/deck/rule_decks/empty_circuits.lvs" <<'EOF'
# Every pin shape of a block has a label, so its unnamed pins are the substrate under it
blocks.each do |name|
  circuit = netlist.circuit_by_name(name)
  next unless circuit
  unnamed = []
  circuit.each_pin { |pin| unnamed << pin.id if circuit.net_for_pin(pin.id).nil? || circuit.net_for_pin(pin.id).name.to_s.empty? }
  unnamed.reverse_each do |id|
    circuit.each_ref { |subcircuit| subcircuit.disconnect_pin(id) }
    circuit.disconnect_pin(id)
    circuit.remove_pin(id)
  end
  logger.info("Block #{name}: #{unnamed.size} unnamed pins removed")
end
black_boxes.each { |name| netlist.blank_circuit(name) }
empty = {}
netlist.each_circuit_bottom_up do |circuit|
  content = false
  circuit.each_device { content = true }
  circuit.each_subcircuit { |subcircuit| content ||= !empty[subcircuit.circuit_ref.name] }
  empty[circuit.name] = !content
end
flat = []
netlist.each_circuit do |circuit|
  flat << circuit if empty[circuit.name] && circuit.has_refs? && !black_boxes.include?(circuit.name)
end
logger.info("Flattening #{flat.size} layout circuits without devices")
netlist.flatten_circuits(flat)
EOF
fills=$(awk '$1 == ".SUBCKT" {name = $2; devices = 0; next}
  $1 == ".ENDS" {if (!devices) print name; next}
  /^[CDMQRX]/ {devices++}' "$cell_cdl")
[ -n "$fills" ] || { echo "FAIL: no cell without devices in $cell_cdl"; exit 1; }
before_align=""
for fill in $fills; do
  before_align="${before_align}  schematic.flatten_circuit(\"$fill\")\n"
done
for name in "RM_IHPSG13_*" $blocks; do
  before_align="${before_align}  blank_circuit(\"$name\")\n"
done
for block in $blocks; do
  before_align="${before_align}  blank_circuit(\"${block^^}\")\n"
done
joins=""
for block in $blocks; do
  joins="${joins}\nconnect_implicit(\"$block\", \"*\")"
done
sed -i -e "s|^  deep$|&\n  threads($threads)|" \
  -e "s|^apply_sram_integration$|&$joins|" \
  -e "s|^# %include rule_decks/rfmos_model_mapping.lvs$|# %include rule_decks/empty_circuits.lvs\n&|" \
  -e "s|^  align$|$before_align&|" "$out/deck/sg13g2.lvs"
edits=$(grep -c -e "^  threads($threads)$" -e '^connect_implicit(' -e '^# %include rule_decks/empty_circuits.lvs$' \
  -e '^  schematic.flatten_circuit(' -e '^  blank_circuit(' "$out/deck/sg13g2.lvs")
if [ "$edits" != $(($(echo $fills | wc -w) + 3 * $(echo $blocks | wc -w) + 3)) ]; then
  echo "FAIL: the kit's deck no longer has one deep mode, SRAM step, RF MOS mapping and align step to edit ($edits edits)"
  exit 1
fi
echo "deck: $threads threads, empty layout circuits and the schematic's $(echo $fills) flattened, black boxes blanked"

# The runner in its own process group, so that a limit or a stop of this script stops KLayout too
trap 'kill -KILL -- -$group 2> /dev/null; echo "FAIL: stopped by a signal"; exit 1' INT TERM
setsid /usr/bin/time -v -o "$out/time.txt" python3 "$out/deck/run_lvs.py" --layout="$layout" \
  --netlist="$out/schematic.cdl" --topcell="$top" --run_dir="$out/run" --run_mode=deep \
  > "$out/runner.log" 2>&1 &
group=$!
start=$SECONDS
peak_mb=0
log_time=0
stopped=""
while kill -0 $group 2> /dev/null; do
  sleep 10

  # Progress is a new log line or a new peak of memory
  rss_mb=$(ps -eo pgid=,rss= | awk -v group=$group '$1 == group {sum += $2} END {print int(sum / 1024)}')
  if [ "$rss_mb" -gt "$peak_mb" ]; then
    peak_mb=$rss_mb
    progress=$SECONDS
  fi
  log=$(ls -t "$out"/run/*.log "$out/runner.log" 2> /dev/null | head -1)
  if [ "$(stat -c %Y "$log")" != "$log_time" ]; then
    log_time=$(stat -c %Y "$log")
    progress=$SECONDS
  fi

  if [ "$rss_mb" -gt $((memory_gb * 1024)) ]; then
    stopped="at $rss_mb MB, over the limit of $memory_gb GB"
  elif [ $((SECONDS - start)) -gt $((hours * 3600)) ]; then
    stopped="after $((SECONDS - start)) s, over the limit of $hours h"
  elif [ $((SECONDS - progress)) -gt $((stall_minutes * 60)) ]; then
    stopped="with no log line and no new peak of memory for $(((SECONDS - progress) / 60)) minutes"
  fi
  if [ -n "$stopped" ]; then
    kill -TERM -- -$group
    sleep 10
    kill -KILL -- -$group 2> /dev/null
    break
  fi
done
wait $group
status=$?
seconds=$((SECONDS - start))
time_peak=$(awk -F': ' '/Maximum resident set size/ {print int($2 / 1024) " MB"}' "$out/time.txt" 2> /dev/null)
echo "runner: status $status after $seconds s, peak ${time_peak:-of $peak_mb MB in samples every 10 s}"
if [ -n "$stopped" ]; then
  echo "FAIL: the runner was stopped $stopped"
  exit 1
fi

python3 - "$out/run" "$layout" "$status" $srams $blocks <<'EOF'
import os, sys
import klayout.db as db

run, gds, status = sys.argv[1], sys.argv[2], int(sys.argv[3])
black_boxes = sys.argv[4:]
base = os.path.basename(gds).split(".")[0]
failed = []
if status != 0:
    failed.append(f"the runner ended with status {status}")
log_path = os.path.join(run, base + ".log")
text = open(log_path, errors="replace").read() if os.path.exists(log_path) else ""
match = "Congratulations! Netlists match." in text
mismatch = "Netlists don't match" in text
if not text:
    failed.append(f"no KLayout log at {log_path}")
elif match == mismatch:
    failed.append(f"{log_path} gives no verdict")
elif mismatch:
    failed.append("the log says the netlists do not match")

report = os.path.join(run, base + ".lvsdb")
pairs = None
try:
    lvs = db.LayoutVsSchematic()
    lvs.read(report)
    xref = lvs.xref()
    pairs = list(xref.each_circuit_pair())
except Exception as error:
    failed.append(f"{report} cannot be read: {error}")

match_states = (db.NetlistCrossReference.Match, db.NetlistCrossReference.MatchWithWarning)
if pairs is not None:
    if not pairs:
        failed.append(f"{report} pairs no circuits")
    unpaired = 0
    for pair in pairs:
        if pair.status() in match_states:
            continue
        unpaired += 1
        layout, schematic = pair.first(), pair.second()
        name = (layout or schematic).name
        counts = []
        for kind, items in (("pins", xref.each_pin_pair), ("nets", xref.each_net_pair),
                            ("devices", xref.each_device_pair), ("subcircuits", xref.each_subcircuit_pair)):
            count = sum(1 for item in items(pair) if item.status() not in match_states)
            if count:
                counts.append(f"{count} {kind}")
        sides = "both sides" if layout and schematic else ("layout only" if layout else "schematic only")
        print(f"circuit {name} ({sides}): {pair.status()}, unmatched: {', '.join(counts) or 'none listed'}")
    print(f"circuits paired: {len(pairs) - unpaired} of {len(pairs)}")
    if unpaired:
        failed.append(f"{unpaired} of {len(pairs)} circuits do not match")

    # A black box that neither side still holds was never compared at its pins
    matched = {pair.first().name.lower() for pair in pairs if pair.status() in match_states}
    for name in black_boxes:
        if name.lower() not in matched:
            failed.append(f"black box {name} is not among the matched circuits")

for reason in failed:
    print("FAIL: " + reason)
if failed:
    sys.exit(1)
print(f"PASS: netlists match, {len(pairs)} circuits paired")
EOF
