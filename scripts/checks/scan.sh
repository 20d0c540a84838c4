#!/bin/bash
# Scan shift of one level's stitched netlist: scan.sh LEVEL WORK_DIR NETLIST... [-- MODEL...]
# SIM_COMMAND holds the simulator's command line up to its file list, NETLIST_OPTIONS its netlist options.
set -u
level=$1
work=$2
shift 2
fail() {
  echo "check-scan: FAIL, $level: $*"
  exit 1
}

[ -n "${SIM_COMMAND:-}" ] || fail "no simulator command"
netlists=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  netlists+=("$1")
  shift
done
[ $# -gt 0 ] && shift
[ ${#netlists[@]} -gt 0 ] || fail "no stitched netlist"
for netlist in "${netlists[@]}"; do
  [ -f "$netlist" ] || fail "no stitched netlist ($netlist)"
  grep -q 'SDFH' "$netlist" || fail "no scan flops in $netlist"
done
for model in "$@"; do
  [ -f "$model" ] || fail "missing model $model"
done

# Every scan flop must sit on a chain: the top's own and those of each slice copy
flops() {
  grep -c -E '^\s*SDFH\w+\s' "$1"
}
expected=$(flops "${netlists[0]}")
if [ ${#netlists[@]} -gt 1 ]; then
  copies=$(grep -c -E '^\s*rto_slice\s' "${netlists[0]}")
  expected=$((expected + copies * $(flops "${netlists[1]}")))
fi

define=""
[ "$level" = rto_slice ] && define="-DSCAN_SLICE"
mkdir -p "$work"
printf '%s\n' ${NETLIST_OPTIONS:-} $define "+flops=$expected" "${netlists[@]}" "$@" "$(dirname "$0")/scan_tb.sv" > "$work/files.f"
timeout 3600 $SIM_COMMAND -f "$work/files.f" --top scan_tb > "$work/sim.log" 2>&1
status=$?

grep -m 20 '^scan:' "$work/sim.log"
result=$(grep '^check-scan:' "$work/sim.log" | tail -1)
[ -n "$result" ] || { tail -5 "$work/sim.log"; fail "no result line in $work/sim.log (exit $status)"; }
echo "$result"
[ $status -eq 0 ] && [[ $result == "check-scan: PASS"* ]]
