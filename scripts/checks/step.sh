#!/usr/bin/env bash
# One step of 'make checks', 'make checks-selftest' or 'make signoff', with its verdict appended to a file
# usage: step.sh NAME VERDICTS [--reject PATTERN] -- COMMAND ...
set -u
name=$1
verdicts=$2
shift 2
reject=""
outcome=""
if [ "$1" = "--reject" ]; then
    reject=$2
    shift 2
fi
shift

log_folder=$(dirname "$verdicts")/logs
log=$log_folder/$name.log
mkdir -p "$log_folder"
echo "=== $name: $*"
"$@" > "$log" 2>&1
status=$?
verdict_lines=$(grep -E '^(FAIL|PASS|ok|open|note) |^[a-z_]+: |^SIGNOFF ' "$log" | tail -n 60)
echo "${verdict_lines:-(no verdict lines in the log)}"

# A self-test step passes only when the check fails on its bad input, and
# fails for the planted reason rather than a crash.
if [ -n "$reject" ]; then
    if [ $status -ne 0 ] && grep -qE "$reject" "$log"; then
        verdict="PASS"
        outcome="rejected its bad input"
    else
        verdict="FAIL"
        outcome="did not reject its bad input with '$reject' (exit $status)"
    fi
elif [ $status -ne 0 ]; then
    verdict=FAIL
    [ -n "$verdict_lines" ] || tail -n 15 "$log"
elif tail -n 5 "$log" | grep -qE '^SIGNOFF OPEN|^[a-z_]+: OPEN'; then
    verdict=OPEN
else
    verdict=PASS
fi
echo "$verdict $name${outcome:+ $outcome}" >> "$verdicts"
echo "=== $name: $verdict${outcome:+, $outcome}, log in $log"
