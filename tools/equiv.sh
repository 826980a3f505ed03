#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
#
# tools/equiv.sh TOP NETLIST STAGES FOLDER CLOCKS RTL...
# Holds scan_en at 0 and leaves the scan outputs out of both designs.
set -euo pipefail
root=$(pwd)

top=$1
netlist=$(realpath "$2")
stages=$(realpath "$3")
folder=$4
clocks=$5
shift 5
sources=()
for file in "$@"; do
  sources+=("$(realpath "$file")")
done

# Work in the real folder, with the inputs one folder below, as the checker refuses links
mkdir -p "$folder"
folder=$(realpath "$folder")
rm -rf "$folder/in" "$folder/report.json" "$folder/equiv.log"
mkdir -p "$folder/in"
cd "$folder"

# Write the reference from the RTL
libs=()
for lib in $SLOW_CELL_LIBS $MACRO_LIBS; do
  libs+=(--lib "$lib")
done
echo "equiv: writing the reference of $top"
$SYNTH ref --top "$top" "${libs[@]}" --remove-port scan_out --findings in/ref.findings \
  -o in/ref.v "${sources[@]}"

# Copy the netlist without the scan outputs, and without taps, which have no function
echo "equiv: copying $netlist"
python3 - "$netlist" in/net.v <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
text = re.sub(r"(module\s+\w+\s*\()([^;]*)\);", lambda m: m.group(1) + re.sub(r",?\s*scan_out\b", "", m.group(2), count=1) + ");", text, count=1)
text = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", lambda m: "wire " + (m.group(1) or "") + "scan_out;", text, count=1)
text = re.sub(r"^\s*TAPCELL_\w+\s+[^;]*;\n", "", text, flags=re.M)
open(sys.argv[2], "w").write(text)
PYTHON
if [ -n "${EQUIV_FAULT:-}" ]; then
  # Change one gate, for showing that the check fails
  sed -i '0,/^\( *\)AND2x2_ASAP7_75t_R /s//\1OR2x2_ASAP7_75t_R /' in/net.v
  echo "equiv: fault, one AND2 made an OR2"
fi
cp -r "$stages" in/stages

# Write the job
control_rule=on
if [ "$(echo "$clocks" | wc -w)" -gt 1 ]; then
  control_rule=off
fi
lib_list=$(for lib in $SLOW_CELL_LIBS $MACRO_LIBS; do printf "'%s', " "$lib"; done | sed 's/, $//')
clock_list=$(for clock in $clocks; do printf "'%s', " "$clock"; done | sed 's/, $//')
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|$lib_list|" -e "s|@CLOCKS@|$clock_list|" \
  -e "s|@CONTROL_RULE@|$control_rule|" -e "s|@THREADS@|$EQUIV_THREADS|" -e "s|@WALL@|$EQUIV_WALL_S|" \
  "$root/tools/equiv_job.yaml.in" > job.yaml

# Only exit 0 is a proof
echo "equiv: checking $top"
status=0
$EQUIV --config job.yaml || status=$?
if [ "$status" -ne 0 ]; then
  echo "equiv: FAIL, exit code $status (1 not equivalent, 2 no answer, 3 to 5 refused or could not run)"
  exit 1
fi
echo "equiv: PASS"
