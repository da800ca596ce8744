#!/usr/bin/env bash
# Verdicts of every step, and a failure if any step failed or none ran
verdicts=${1:?usage: summary.sh VERDICTS}
if [ ! -s "$verdicts" ]; then
    echo "FAIL no step recorded a verdict in $verdicts"
    exit 1
fi
echo "=== summary"
cat "$verdicts"
steps=$(wc -l < "$verdicts")
failed=$(grep -c '^FAIL' "$verdicts")
opened=$(grep -c '^OPEN' "$verdicts")
echo "$steps steps: $((steps - failed - opened)) passed, $opened open, $failed failed"
[ "$failed" -eq 0 ]
