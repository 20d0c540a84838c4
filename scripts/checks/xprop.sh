#!/bin/bash
# Four-state run of xprop_tb on the sources given: xprop.sh WORK_DIR FILE...
# SIM_COMMAND holds the simulator's command line up to its file list; a netlist needs NETLIST_OPTIONS too.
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

mkdir -p "$work"
printf '%s\n' ${NETLIST_OPTIONS:-} "$@" "$(dirname "$0")/xprop_tb.sv" > "$work/files.f"
timeout 1800 $SIM_COMMAND -f "$work/files.f" --top xprop_tb > "$work/sim.log" 2>&1
status=$?

grep -m 10 '^xprop:' "$work/sim.log"
result=$(grep '^check-xprop:' "$work/sim.log" | tail -1)
[ -n "$result" ] || { tail -5 "$work/sim.log"; fail "no result line in $work/sim.log (exit $status)"; }
echo "$result"
[ $status -eq 0 ] && [[ $result == "check-xprop: PASS"* ]]
