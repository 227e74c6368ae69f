#!/bin/sh
# usage: equiv.sh NETLIST WORK_DIR
# environment: TOP, RTL_FILES, RTL_INCLUDE, SLOW_LIB, SRAM_SLOW_LIB, THREADS, EQUIV_SYNTH, EQUIV_HINTS, EQUIV_WALL,
# EQUIV_LAYOUT (paired or replace)
set -e
netlist=$1
repo=$(pwd)

# eqcheck refuses a path through a link and inputs in its own folder
work=$(realpath -m "$2")
rm -rf "$work/in"
mkdir -p "$work/in"

# hints of the synthesis run that wrote the netlist
# Inferred clock gates leave the search without a relation between the registers unless it has these hints,
# so a missing folder fails here instead of after the whole budget.
if [ ! -f "$EQUIV_HINTS/hints.lec" ] || [ ! -f "$EQUIV_SYNTH" ]; then
  echo "equivalence: failed, no synthesized netlist $EQUIV_SYNTH with hints in $EQUIV_HINTS"
  exit 1
fi
cp -r "$EQUIV_HINTS" "$work/in/hints"

# reference, without the scan outputs that the RTL ties low
sources=""
for file in $RTL_FILES; do
  sources="$sources $repo/$file"
done
gatesyn ref --top "$TOP" --lib "$SLOW_LIB" --lib "$SRAM_SLOW_LIB" --remove-port scan_out \
  --threads "$THREADS" --findings "$work/in/ref.findings" -o "$work/in/ref.v" \
  -I "$repo/$RTL_INCLUDE" $sources > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# netlist copies with scan_out turned into an inner wire, and without the spare cells
# A spare register has no partner in synthesis, and the search stops at it. Spares are dropped only while every
# pin of theirs is on a spare tie net, so a spare that a change has put to use stops the check here.
for pair in "$EQUIV_SYNTH:synth.v" "$netlist:netlist.v"; do
  python3 - "${pair%:*}" "$work/in/${pair##*:}" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
header_end = text.index(");")
header = re.sub(r",\s*scan_out\b", "", text[:header_end])
header = re.sub(r"\bscan_out\s*,\s*", "", header)
body = text[header_end:]
body, count = re.subn(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;", r"\1wire\2 scan_out;", body, count=1, flags=re.M)
if count != 1:
    sys.exit("no scan_out port in " + sys.argv[1])
spare = re.compile(r"^\s*\w+\s+(spare_\w+)\s*\((.*?)\);\n", re.M | re.S)
tie_net = re.compile(r"spare_tie_\d+_net$")
used = []
for match in spare.finditer(body):
    nets = re.findall(r"\.\w+\(([^()]*)\)", match.group(2))
    if not all(tie_net.match(net.strip()) for net in nets):
        used.append(match.group(1))
if used:
    sys.exit("spare cells on function nets in %s: %s" % (sys.argv[1], " ".join(used[:8])))
# a tie whose net also reaches a cell of the function, the input of a spare that a change has put to use, stays
declarations = re.compile(r"^\s*wire\s+(spare_tie_\d+_net);\n", re.M)
function_text = declarations.sub("", spare.sub("", body))
needed = set(re.findall(r"\bspare_tie_\d+_net\b", function_text))
def drop(match):
    nets = re.findall(r"\.\w+\(([^()]*)\)", match.group(2))
    return match.group(0) if any(net.strip() in needed for net in nets) else ""
before = len(spare.findall(body))
body = spare.sub(drop, body)
spares = before - len(spare.findall(body))
body = declarations.sub(lambda match: match.group(0) if match.group(1) in needed else "", body)
if needed:
    print("equivalence: %d spare ties kept for cells of the function" % len(needed))
if spares:
    print("equivalence: %d spare cells left out of %s" % (spares, sys.argv[1]))
open(sys.argv[2], "w").write(header + body)
PYTHON
done

# RTL against the synthesized netlist
# The reference reads past the end of two window arrays in states that the sequencer never reaches (x in the
# findings), so golden_x is dont_care. Clock gates of synthesis are compared as the enables that they replace.
cat > "$work/rtl.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/synth.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: ['$SLOW_LIB', '$SRAM_SLOW_LIB']
mode: replace
golden_x: dont_care
clock_gates: as_enables
coarse_cells: true
clock: ['clk']
reset: {rst_n: 0}
reset_cycles: 4
constants: {scan_en: 0, test_mode: 0}
hints: ['in/hints']
report_json: rtl.json
log_file: rtl.log
budget_wall_s: $EQUIV_WALL
threads: $THREADS
JOB

# every key that the hints ask for must be in the job
needed=$(sed -n 's/^# the job needs \([a-z_]*\): *\(.*\)$/\1: \2/p' "$work/in/hints/hints.lec")
while read -r line; do
  if [ -n "$line" ] && ! grep -qx "$line" "$work/rtl.yaml"; then
    echo "equivalence: failed, the hints need '$line' in the job"
    exit 1
  fi
done <<NEEDED
$needed
NEEDED

# fill cells of the layout, which have no logic pins
fill=""
for cell in sg13g2_fill_1 sg13g2_fill_2; do
  if grep -q "^ *$cell " "$work/in/netlist.v"; then
    fill="$fill${fill:+, }$cell"
  fi
done

# synthesized netlist against the layout, register by register
# Clock tree, hold buffers and repair inverters left the search of a direct proof without a relation on the
# routed netlist, while layout keeps every register and clock gate of synthesis by name.
# A metal-only change is judged against the synthesis of its patched RTL, which numbers the clock gates afresh, so
# EQUIV_LAYOUT=replace compares from reset with registers free and gates as enables, as the RTL job does.
if [ "${EQUIV_LAYOUT:-paired}" = replace ]; then
  pairing="mode: replace
clock_gates: as_enables
reset: {rst_n: 0}
reset_cycles: 4"
else
  pairing="registers: paired
mode: strict
no_guess: true"
fi
cat > "$work/layout.yaml" <<JOB
input_paths: ['in/synth.v', 'in/netlist.v']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: ['$SLOW_LIB', '$SRAM_SLOW_LIB']
$pairing
ignored_cells: [$fill]
clock: ['clk']
constants: {scan_en: 0, test_mode: 0}
report_json: layout.json
log_file: layout.log
budget_wall_s: $EQUIV_WALL
threads: $THREADS
JOB

# only exit 0 is a pass, 2 (no answer) included among failures
cd "$work"
for job in rtl layout; do
  status=0
  eqcheck --config $job.yaml > $job.out 2>&1 || status=$?
  grep -E "Verdict|diagnosis" $job.out | sed "s/^/$job: /" | tail -12
  if [ "$status" -ne 0 ]; then
    echo "equivalence: failed, $job job exit $status"
    exit 1
  fi
done
echo "equivalence: passed"
