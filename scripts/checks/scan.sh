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

# Storage cells off the chains: plain flops, latches and falling-edge scan flops
# Only a spare flop (spare_G_DFF_N, a DFFHQN) passes, and only while a tie cell drives its D and its QN is open.
# Prints one line per refused cell and then the number of spares.
off_chain() {
  sed -e 's://.*$::' -e 's:/\*.*\*/::g' "$1" | awk -v netlist="$1" '
    function net(statement, pin) {
      if (!match(statement, "[.]" pin "[(][^)]*[)]"))
        return ""
      value = substr(statement, RSTART + length(pin) + 2, RLENGTH - length(pin) - 3)
      gsub(/[ \t\n]/, "", value)
      return value
    }
    BEGIN { RS = ";" }
    {
      sub(/^[ \t\n]*endmodule/, "")
      if ($1 == "module") {
        module = $2
        next
      }
      if ($1 ~ /^TIE(LO|HI)x/) {
        tied[module, net($0, "L") net($0, "H")] = 1
        next
      }
      if ($1 !~ /^(DFF|DHL|DLL|SDFL)/)
        next
      if ($2 !~ /^spare_[0-9]+_DFF_[0-9]+$/ || $1 !~ /^DFFHQNx/) {
        print netlist ": unscanned flop " $2 " (" $1 ") is on no chain and is not a spare"
        next
      }
      spares++
      spare_module[spares] = module
      spare_name[spares] = $2
      spare_data[spares] = net($0, "D")
      spare_output[spares] = net($0, "QN")
    }
    END {
      for (spare = 1; spare <= spares; spare++) {
        name = spare_name[spare]
        data = spare_data[spare]
        if (spare_output[spare] != "")
          print netlist ": spare flop " name " drives " spare_output[spare] " from QN"
        if (data == "")
          print netlist ": spare flop " name " has D open"
        else if (!((spare_module[spare], data) in tied))
          print netlist ": spare flop " name " has D on " data ", which no tie cell drives"
      }
      print spares + 0
    }'
}

refused=()
spares=()
for netlist in "${netlists[@]}"; do
  report=$(off_chain "$netlist") || fail "could not read $netlist for flops off the chains"
  spares+=("$(tail -1 <<< "$report")")
  while IFS= read -r line; do
    refused+=("$line")
  done < <(sed '$d' <<< "$report")
done
spare_count=${spares[0]}
[ ${#netlists[@]} -gt 1 ] && spare_count=$((spare_count + copies * spares[1]))
if [ ${#refused[@]} -gt 1 ]; then
  printf 'scan: %s\n' "${refused[@]:0:20}"
fi
if [ ${#refused[@]} -gt 0 ]; then
  fail "${refused[0]}$([ ${#refused[@]} -gt 1 ] && echo ", and $((${#refused[@]} - 1)) more refused flops")"
fi

define=""
[ "$level" = rto_slice ] && define="-DSCAN_SLICE"
mkdir -p "$work"
printf '%s\n' ${NETLIST_OPTIONS:-} $define "+flops=$expected" "+spares=$spare_count" "${netlists[@]}" "$@" "$(dirname "$0")/scan_tb.sv" > "$work/files.f"
timeout 3600 $SIM_COMMAND -f "$work/files.f" --top scan_tb > "$work/sim.log" 2>&1
status=$?

grep -m 20 '^scan:' "$work/sim.log"
result=$(grep '^check-scan:' "$work/sim.log" | tail -1)
[ -n "$result" ] || { tail -5 "$work/sim.log"; fail "no result line in $work/sim.log (exit $status)"; }
echo "$result"
[ $status -eq 0 ] && [[ $result == "check-scan: PASS"* ]]
