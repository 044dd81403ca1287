#!/usr/bin/env bash
# usage: tools/checks_gate_sim.sh TOP MODEL... -- FILE... [+PLUSARG]...
set -uo pipefail

top=$1
shift
models=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  models+=(-v "$1")
  shift
done
shift
threads=${GATE_SIM_THREADS:-2}

# four states from X: the kit's cell models run without their specify blocks
exec poppy sim --top "$top" -I. --timescale 1ns/1ps -nospecify --threads "$threads" --build-threads "$threads" \
  "${models[@]}" "$@"
