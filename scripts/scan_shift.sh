#!/usr/bin/env bash
# usage: scripts/scan_shift.sh OUT_DIR CHIP_NETLIST PARTITION_NETLIST MODEL...
set -uo pipefail

out_dir=$1
chip_netlist=$2
partition_netlist=$3
shift 3
models=("$@")
bench=${SCAN_BENCH:-tb/scan_shift_tb.sv}
capture=${SCAN_CAPTURE:-0}
chains=2
payload_bits=512
run_limit_s=${SCAN_TIMEOUT:-900}
flow_log=${SCAN_FLOW_LOG:-}
lengths=$out_dir/lengths.txt
trace_log=$out_dir/trace.log
log=$out_dir/scan_shift.log
figure_file=$out_dir/scan_shift.txt
capture_plan=$out_dir/capture.txt

fail() {
  echo "scan shift: FAIL, $1"
  exit 1
}

# inputs
mkdir -p "$out_dir"
rm -f "$lengths" "$trace_log" "$log" "$figure_file" "$capture_plan"
[ -n "${GATE_SIM:-}" ] && [ -x "$GATE_SIM" ] || fail "no simulator command (GATE_SIM)"
for path in "$chip_netlist" "$partition_netlist" "${models[@]}" "$bench"; do
  [ -r "$path" ] || fail "$path is missing"
done
[ ${#models[@]} -gt 0 ] || fail "no cell models given"

# chains in the netlists, and the registers of the capture cycle
plan_file=()
[ "$capture" = 1 ] && plan_file=("$capture_plan")
python3 scripts/scan_shift_trace.py "$chip_netlist" "$partition_netlist" "$lengths" "${plan_file[@]}" >"$trace_log" 2>&1
trace_status=$?
cat "$trace_log"
elements=$(sed -n 's/^elements \([0-9][0-9]*\)$/\1/p' "$lengths" 2>/dev/null)
[ -n "$elements" ] || fail "the netlist trace gave no count of scan elements, see $trace_log"
plan=()
if [ "$capture" = 1 ]; then
  [ $trace_status -eq 0 ] && [ -s "$capture_plan" ] || fail "the netlist trace gave no capture plan, see $trace_log"
  mapfile -t plan < <(sed -n 's/^plusarg //p' "$capture_plan")
fi

# shift run, bounded by a chain through every scan element; the capture adds two loads and unloads
max_cycles=$((elements + payload_bits + 64))
start=$(date +%s)
timeout "$run_limit_s" "$GATE_SIM" scan_shift_tb "${models[@]}" -- "$chip_netlist" "$partition_netlist" "$bench" \
  +max_cycles=$max_cycles +payload_bits=$payload_bits "${plan[@]}" >"$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -E '^SCAN (chain|capture)' "$log"
echo "scan shift: run of $seconds s, exit $status"
[ $status -ne 124 ] || fail "the run was stopped after $run_limit_s s, see $log"
[ $status -eq 0 ] || fail "the simulator exited $status, see $log"
grep -q '^SCAN END$' "$log" || fail "the bench did not reach its end, see $log"

# measured against traced
failed=0
figures=()
for ((chain = 0; chain < chains; chain++)); do
  read -r measured measured_inverted < <(sed -n "s/^SCAN chain $chain length \([0-9]*\) inverted \([01]\) intact $payload_bits$/\1 \2/p" "$log")
  read -r flops traced traced_inverted < <(sed -n "s/^chain $chain flops \([0-9]*\) cycles \([0-9]*\) inverted \([01]\)$/\1 \2 \3/p" "$lengths")
  problem=$(sed -n "s/^SCAN chain $chain FAIL, //p" "$log" | head -n 1)
  if [ -z "$problem" ] && [ -z "$measured" ]; then
    problem="no length measured, see $log"
  elif [ -z "$problem" ] && [ -z "$traced" ]; then
    problem="$measured shift cycles measured, the netlist trace found no whole chain"
  elif [ -z "$problem" ] && [ "$measured" != "$traced" ]; then
    problem="$measured shift cycles measured, the netlist gives $traced"
  elif [ -z "$problem" ] && [ "$measured_inverted" != "$traced_inverted" ]; then
    problem="the pattern came out with inversion $measured_inverted, the netlist gives $traced_inverted"
  fi
  if [ -n "$problem" ]; then
    echo "scan shift: chain $chain FAIL, $problem"
    failed=$((failed + 1))
  else
    echo "scan shift: chain $chain PASS, $flops flops, $measured shift cycles measured and traced, $payload_bits bits intact"
    figures+=("chain $chain flops $flops shift_cycles $measured")
  fi
done

# registers of the capture cycle, by name
capture_result=FAIL
if [ "$capture" = 1 ]; then
  while read -r word index role level register rest; do
    verdict=$(sed -n "s/^SCAN capture register $index $role \([A-Z]*\), .*/\1/p" "$log")
    echo "scan shift: capture ${verdict:-FAIL}, register $index in $level ($register) must be $role"
  done < <(grep '^register ' "$capture_plan")
  if grep -q '^SCAN capture PASS' "$log"; then
    capture_result=PASS
  else
    echo "scan shift: capture FAIL, $(sed -n 's/^SCAN capture FAIL, //p' "$log" | head -n 1)"
  fi
fi

# the flow's own count, for comparison only
if [ -n "$flow_log" ] && [ -r "$flow_log" ]; then
  echo "scan shift: the flow's scan check counts $(sed -n 's/^chain \([0-9]\): .*, \([0-9]*\) in all$/\2 flops on chain \1/p' "$flow_log" | paste -sd, | sed 's/,/, /g') ($flow_log)"
fi

result=PASS
[ $failed -eq 0 ] && [ $trace_status -eq 0 ] || result=FAIL
[ "$capture" != 1 ] || [ $capture_result = PASS ] || result=FAIL
{
  [ ${#figures[@]} -eq 0 ] || printf '%s\n' "${figures[@]}"
  [ "$capture" != 1 ] || echo "capture $capture_result"
  echo "result $result"
  echo "run_seconds $seconds"
  echo "chip_netlist $chip_netlist $(sha256sum "$chip_netlist" | cut -c1-16)"
  echo "partition_netlist $partition_netlist $(sha256sum "$partition_netlist" | cut -c1-16)"
} >"$figure_file"
[ $failed -eq 0 ] || fail "$failed of $chains chains, see $trace_log and $log"
[ $trace_status -eq 0 ] || fail "the netlist trace failed, see $trace_log"
if [ "$capture" = 1 ]; then
  [ $capture_result = PASS ] || fail "the capture cycle, see $capture_plan and $log"
  echo "scan shift: PASS, $chains chains and the capture cycle, written to $figure_file"
else
  echo "scan shift: PASS, $chains chains, written to $figure_file"
fi
