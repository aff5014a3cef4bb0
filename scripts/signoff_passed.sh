#!/bin/sh
# Passes only when the sign-off report in folder $1 gives the verdict PASS.
report="$1/report.json"
if [ ! -f "$report" ]; then
  echo "signoff verdict: no report $report"
  exit 1
fi
verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1])).get("verdict"))' "$report") || {
  echo "signoff verdict: unreadable report $report"; exit 1; }
echo "signoff verdict: $verdict in $report"
[ "$verdict" = "PASS" ]
