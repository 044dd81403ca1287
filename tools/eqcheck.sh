#!/bin/bash
# usage: eqcheck.sh TOP NETLIST STAGES WORKDIR, with EQ_RTL, EQ_LIBERTY, EQ_THREADS, EQ_WALL_S,
# EQ_CLOCKS, EQ_CONSTANTS (name=value ..) and EQ_REMOVE (output ports that scan adds) in the environment
set -euo pipefail
top=$1
netlist=$(realpath "$2")
stages=$(realpath "$3")
work=$(realpath -m "$4")

rm -rf "$work"
mkdir -p "$work/golden" "$work/revised"
cp -r "$stages" "$work/stages"

removed=()
for port in $EQ_REMOVE; do
    removed+=(--remove-port "$port")
done
gatesyn ref --top "$top" --lib "$EQ_LIBERTY" --threads "$EQ_THREADS" "${removed[@]}" \
    --findings "$work/golden/findings.txt" -o "$work/golden/ref.v" $EQ_RTL > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }

# scan outputs become plain wires of the netlist, so both sides have the same ports
cp "$netlist" "$work/revised/net.v"
for port in $EQ_REMOVE; do
    sed -i -E "/^module $top/,/\);/ s/\b$port\b,? *//; s/^( *)output (\[[0-9]+:[0-9]+\] )?$port;/\1wire \2$port;/" "$work/revised/net.v"
done
perl -0pi -e 's/,(\s*)\);/$1);/' "$work/revised/net.v"

libraries=$(printf "'%s', " $EQ_LIBERTY)
clocks=$(printf "'%s', " $EQ_CLOCKS)
constants=$(printf "%s, " $EQ_CONSTANTS | sed 's/=/: /g')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['golden/ref.v', 'golden/ref.v.boxes']
  - ['revised/net.v', 'golden/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libraries%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clocks%, }]
constants: {${constants%, }}
hints: ['stages']
threads: $EQ_THREADS
budget_wall_s: $EQ_WALL_S
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
case $status in
    0) echo "equivalent: $netlist" ;;
    1) echo "NOT EQUIVALENT: $netlist" ;;
    2) echo "no answer within the budget: $netlist" ;;
    *) echo "equivalence check could not run (exit $status)" ;;
esac
exit $status
