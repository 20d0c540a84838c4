#!/bin/bash
# Clock-path slew of one level at each corner and mode: clock_slew.sh WORK_DIR LEVEL SDC... -- NETLIST...
# LIBS_SS, LIBS_TT and LIBS_FF list each corner's Liberty, SPEF_SS, SPEF_TT and SPEF_FF its parasitics if any.
set -u
work=$1
level=$2
shift 2
fail() {
  echo "check-clock-slew: FAIL, $level: $*"
  exit 1
}

sdcs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  sdcs+=("$1")
  shift
done
[ $# -gt 0 ] && shift
[ ${#sdcs[@]} -gt 0 ] || fail "no SDC given"
for sdc in "${sdcs[@]}" constraints/$level.sdc; do
  [ -f "$sdc" ] || fail "missing SDC $sdc"
done

# The limit, if any SDC of the level sets one
limits=$(grep -h -E '^\s*set_max_transition\b.*-clock_path' "${sdcs[@]}" constraints/$level.sdc)
if [ -z "$limits" ]; then
  echo "check-clock-slew: does not apply to $level, since none of ${sdcs[*]} constraints/$level.sdc sets set_max_transition -clock_path"
  exit 0
fi
limit=$(echo "$limits" | grep -o -E '(^|\s)[0-9]+(\.[0-9]+)?(\s|$)' | tr -d ' \t' | sort -g | head -1)
[ -n "$limit" ] || fail "can't read the limit in: $limits"

[ $# -gt 0 ] || fail "no final netlist"
for netlist in "$@"; do
  [ -f "$netlist" ] || fail "no final netlist ($netlist)"
done
command -v sta > /dev/null || fail "no sta"

mkdir -p "$work"
misses=0
runs=0
for sdc in "${sdcs[@]}"; do
  mode=$(basename "$sdc" .sdc)
  for corner in SS TT FF; do
    libs_name=LIBS_$corner
    spef_name=SPEF_$corner
    [ -n "${!libs_name:-}" ] || fail "no Liberty for $corner"
    run="$mode $corner"
    LIBS="${!libs_name}" SPEF="${!spef_name:-}" NETLISTS="$*" TOP=$level SDC=$sdc LIMIT_PS=$limit RUN="$run" \
      timeout 1800 sta -no_init -no_splash -exit "$(dirname "$0")/clock_slew.tcl" > "$work/${mode}_$corner.log" 2>&1
    status=$?
    line=$(grep '^clock_slew:' "$work/${mode}_$corner.log" | tail -1)
    [ -n "$line" ] || { tail -3 "$work/${mode}_$corner.log"; fail "no result for $run (exit $status)"; }
    echo "$line"
    [ $status -eq 0 ] || misses=$((misses + 1))
    runs=$((runs + 1))
  done
done

verdict=PASS
[ $misses -eq 0 ] || verdict=FAIL
echo "check-clock-slew: $verdict, $level: $misses of $runs mode and corner runs over $limit ps"
[ $misses -eq 0 ]
