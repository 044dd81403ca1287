#!/usr/bin/env bash
# usage: scripts/gate_latency.sh FIGURE_FILE CHIP_NETLIST PARTITION_NETLIST MODEL... [+PLUSARG]...
set -uo pipefail

figure_file=$1
chip_netlist=$2
partition_netlist=$3
shift 3
models=()
plusargs=()
for word in "$@"; do
  case $word in
    +*) plusargs+=("$word") ;;
    *) models+=("$word") ;;
  esac
done
bench=(model/bombarral_model.sv tb/bombarral_tb.sv)
latency_limit=6
run_limit_s=${GATE_TIMEOUT:-1200}
log=${figure_file%.txt}.log

fail() {
  echo "gate latency: FAIL, $1"
  exit 1
}

# inputs
mkdir -p "$(dirname "$figure_file")"
rm -f "$figure_file" "$log"
[ -n "${GATE_SIM:-}" ] && [ -x "$GATE_SIM" ] || fail "no simulator command (GATE_SIM)"
for path in "$chip_netlist" "$partition_netlist" "${models[@]}" "${bench[@]}" tb/bombarral_tests.svh; do
  [ -r "$path" ] || fail "$path is missing"
done
[ ${#models[@]} -gt 0 ] || fail "no cell models given"

# workload run
start=$(date +%s)
timeout "$run_limit_s" "$GATE_SIM" bombarral_tb "${models[@]}" -- "$chip_netlist" "$partition_netlist" "${bench[@]}" \
  +test=workload "${plusargs[@]}" >"$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
[ $status -ne 124 ] || fail "the run was stopped after $run_limit_s s, see $log"

# figure and verdict
figures=$(grep -c '^FIGURE read_latency_cycles ' "$log")
latency=$(sed -n 's/^FIGURE read_latency_cycles \([0-9][0-9]*\)$/\1/p' "$log")
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
grep -E '^(FIGURE|BENCH|\[.*\] MISMATCH)' "$log" | head -n 20
echo "gate latency: run of $seconds s, exit $status"
if [ "$figures" -eq 1 ] && [ -n "$latency" ]; then
  result=PASS
  [ "$latency" -le "$latency_limit" ] && [ "$verdict" = "BENCH PASS" ] && [ $status -eq 0 ] || result=FAIL
  {
    echo "read_latency_cycles $latency"
    echo "limit_cycles $latency_limit"
    echo "result $result"
    echo "run_seconds $seconds"
    echo "chip_netlist $chip_netlist $(sha256sum "$chip_netlist" | cut -c1-16)"
    echo "partition_netlist $partition_netlist $(sha256sum "$partition_netlist" | cut -c1-16)"
  } >"$figure_file"
fi
[ $status -eq 0 ] || fail "the simulator exited $status, see $log"
[ "$figures" -eq 1 ] || fail "$figures read_latency_cycles figures printed, expected 1, see $log"
[ -n "$latency" ] || fail "the read_latency_cycles figure is not a cycle count, see $log"
[ "$latency" -le "$latency_limit" ] || fail "read latency $latency cycles, more than $latency_limit"
[ "$verdict" = "BENCH PASS" ] || fail "the run did not end in BENCH PASS (${verdict:-no verdict}), see $log"
echo "gate latency: PASS, $latency cycles, at most $latency_limit, written to $figure_file"
