#!/bin/bash
# Four-state runs of xprop_tb on the sources given, one per case: xprop.sh WORK_DIR FILE...
# SIM_COMMAND holds the simulator's command line up to its file list; a netlist needs NETLIST_OPTIONS too.
# XPROP_CASES names the cases of xprop_tb to run (traffic and bist by default).
set -u
work=$1
shift
fail() {
  echo "check-xprop: FAIL, $*"
  exit 1
}

[ -n "${SIM_COMMAND:-}" ] || fail "no simulator command"
[ $# -gt 0 ] || fail "no sources"
for source in "$@"; do
  [ -f "$source" ] || fail "missing source $source"
done
cases=${XPROP_CASES:-traffic bist}
[ -n "$cases" ] || fail "no cases"

mkdir -p "$work"
printf '%s\n' ${NETLIST_OPTIONS:-} "$@" "$(dirname "$0")/xprop_tb.sv" > "$work/files.f"

failed=0
for case in $cases; do
  log="$work/sim_$case.log"
  timeout 1800 $SIM_COMMAND -f "$work/files.f" --top xprop_tb +case=$case > "$log" 2>&1
  status=$?

  grep -m 10 '^xprop:' "$log"
  result=$(grep '^check-xprop:' "$log" | tail -1)
  if [ -z "$result" ]; then
    tail -5 "$log"
    echo "check-xprop: FAIL, $case: no result line in $log (exit $status)"
    failed=1
    continue
  fi
  echo "$result"
  [ $status -eq 0 ] && [[ $result == "check-xprop: PASS"* ]] || failed=1
done
[ $failed -eq 0 ]
