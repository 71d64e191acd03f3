#!/usr/bin/env bash
# Proves a netlist equal to the RTL: the reference is the RTL with the macro as a box, and both
# sides lose scan_out, which the RTL ties low and the layout stitches.
set -euo pipefail

netlist="$1"
folder="$2"

for file in "$netlist" "$SYNTH_STAGES/ladder.txt"; do
    [ -f "$file" ] || { echo "equivalence: $file is missing" >&2; exit 1; }
done

# The checker refuses paths through links and inputs in its own folder
mkdir -p "$folder"
work=$(realpath "$folder")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/job.yaml"
mkdir -p "$work/in"

"$SYNTH" ref --top "$SYNTH_TOP" --threads "$EQUIV_THREADS" \
    $(for lib in $SYNTH_LIBS $SYNTH_MACRO_LIBS; do echo --lib "$lib"; done) \
    --remove-port scan_out --findings "$work/in/ref.findings" \
    -o "$work/in/ref.v" $SYNTH_RTL

python3 - "$netlist" "$work/in/net.v" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
header = re.search(r"\bmodule\s+\w+\s*\((.*?)\)\s*;", text, re.S)
ports = [port for port in re.split(r"\s*,\s*", header.group(1).strip()) if port != "scan_out"]
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text, count = re.subn(r"\boutput\s+(\[15:0\]\s+)?scan_out\s*;", r"wire \1scan_out;", text, count=1)
if count != 1:
    sys.exit("equivalence: no scan_out output in " + sys.argv[1])
open(sys.argv[2], "w").write(text)
PY

cp -r "$SYNTH_STAGES" "$work/in/stages"

liberty=$(for lib in $EQUIV_LIBS; do printf "'%s', " "$lib"; done)
sed -e "s|@TOP@|$SYNTH_TOP|g" -e "s|@LIBERTY@|${liberty%, }|" \
    -e "s|@THREADS@|$EQUIV_THREADS|" -e "s|@WALL@|$EQUIV_WALL|" \
    tools/equiv.yaml.in > "$work/job.yaml"

cd "$work"
status=0
"$EQUIV" --config job.yaml || status=$?
case "$status" in
    0) echo "equivalence: $netlist equals the RTL" ;;
    1) echo "equivalence: $netlist differs from the RTL, see $work/eqcheck.log" >&2 ;;
    *) echo "equivalence: no proof (exit $status), see $work/eqcheck.log" >&2 ;;
esac
exit "$status"
