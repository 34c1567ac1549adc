#!/usr/bin/env bash
# The stage stamp must keep its date when only file dates change, take a new
# one when a file's content or a setting changes, and name a missing input so
# that make stops. usage: stage_stamp_test.sh WORK_FOLDER
set -euo pipefail
work=$1
rm -rf "$work"; mkdir -p "$work"
stamp="$work/stamps/stage"
run() { python3 scripts/stage_stamp.py "$stamp" --settings "$1" "${@:2}"; }
date_of() { stat -c %Y.%y "$stamp"; }
echo one > "$work/input.tcl"
test "$(run 'threads 12' "$work/input.tcl")" = "$stamp"
first=$(date_of)
sleep 1.1
touch "$work/input.tcl"
run 'threads 12' "$work/input.tcl" >/dev/null
test "$(date_of)" = "$first" || { echo "FAIL: stamp rewritten on a date change alone"; exit 1; }
echo two > "$work/input.tcl"
run 'threads 12' "$work/input.tcl" >/dev/null
second=$(date_of)
test "$second" != "$first" || { echo "FAIL: stamp kept on a content change"; exit 1; }
sleep 1.1
run 'threads 8' "$work/input.tcl" >/dev/null
test "$(date_of)" != "$second" || { echo "FAIL: stamp kept on a settings change"; exit 1; }
test "$(run 'threads 8' "$work/absent.tcl" 2>/dev/null)" = "$stamp.missing-input" \
  || { echo "FAIL: a missing input gave a stamp"; exit 1; }
echo "stage stamp test: PASS"
