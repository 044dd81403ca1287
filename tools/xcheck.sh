#!/usr/bin/env bash
# four-state run of the chip from an unknown start; fails when a control output is unknown after reset
# usage: scripts/xcheck.sh OUT_DIR KIT_MODELS... -- RTL_FILES... [+skip_reset]
set -uo pipefail

out_dir=$1
shift
models=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  models+=(-v "$1")
  shift
done
shift
files=()
plusargs=()
for word in "$@"; do
  case $word in
    +*) plusargs+=("$word") ;;
    *) files+=("$word") ;;
  esac
done

mkdir -p "$out_dir"
log=$out_dir/xcheck.log
simulator=poppy
if ! command -v "$simulator" >/dev/null; then
  echo "xcheck: FAIL, the simulator ($simulator) is not installed"
  exit 1
fi
if [ ${#files[@]} -eq 0 ]; then
  echo "xcheck: FAIL, no RTL files given"
  exit 1
fi

timeout 600 "$simulator" sim --top xcheck_tb --timescale 1ns/1ps -nospecify "${models[@]}" "${files[@]}" tb/xcheck_tb.sv \
  "${plusargs[@]}" >"$log" 2>&1
status=$?
grep -E 'XCHECK|unknown control' "$log"
if [ $status -ne 0 ] || ! grep -q '^XCHECK PASS' "$log"; then
  echo "xcheck: FAIL (exit $status), see $log"
  exit 1
fi
echo "xcheck: PASS"
