#!/usr/bin/env bash
# Runs the synthesis script, keeps its log and adds the layout estimate to the summary
set -euo pipefail

log="$1"

status=0
"$SYNTH" tools/synth.tcl > "$log" 2>&1 || status=$?
if [ "$status" -ne 0 ]; then
    tail -n 40 "$log" >&2
    echo "synthesis failed with exit code $status, see $log" >&2
    exit "$status"
fi

# FLOW-040 times the netlist with estimated wires, clock tree and port buffers
estimate=$(grep -m1 '\[FLOW-040\]' "$log" || true)
if [ -z "$estimate" ]; then
    echo "no timing estimate (FLOW-040) in $log" >&2
    exit 1
fi
slack=$(sed -n 's/.* is \(met with\|missed by\) \([0-9.]*\) ps.*/\1 \2/p' <<< "$estimate")
case "$slack" in
    "met with "*) echo "estimated_slack_ps ${slack#met with }" >> "$SYNTH_SUMMARY" ;;
    "missed by "*) echo "estimated_slack_ps -${slack#missed by }" >> "$SYNTH_SUMMARY" ;;
    *) echo "cannot read the slack from: $estimate" >&2; exit 1 ;;
esac
grep -m1 '\[FLOW-046\]' "$log" | sed 's/^Note: \[FLOW-046\] /latest_path      /; s/; report_estimate.*//' >> "$SYNTH_SUMMARY" || true
