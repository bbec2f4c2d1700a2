#!/bin/bash
# Proves a netlist equal to the RTL with eqcheck.
# usage: equiv.sh WORK TOP SOURCES NETLIST STAGES -- LIBERTY...
# EQUIV_CONSTANTS, EQUIV_RESET, EQUIV_REMOVED_PORTS and EQUIV_PARAMETERS come
# from the flow. WORK is made anew, and eqcheck runs in its real folder because
# it refuses paths through links.
set -euo pipefail

work=$1 top=$2 sources=$3 netlist=$4 stages=$5
shift 5
[ "$1" = "--" ] && shift
libs=("$@")

rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")

mapfile -t files < <(grep -v -e '^\s*#' -e '^\s*$' "$sources")

options=()
for lib in "${libs[@]}"; do
    options+=(--lib "$lib")
done
for port in ${EQUIV_REMOVED_PORTS:-}; do
    options+=(--remove-port "$port")
done
for parameter in ${EQUIV_PARAMETERS:-}; do
    options+=(-G "$parameter")
done

gatesyn ref --top "$top" "${options[@]}" --threads "${SYNTH_THREADS:-4}" \
    -o "$work/in/ref.v" --findings "$work/in/ref.findings" "${files[@]}"
cp "$netlist" "$work/in/net.v"
if [ -d "$stages" ]; then
    cp -r "$stages" "$work/in/stages"
fi

# An x in the reference (a read past the end of an array, say) may be any
# value in the netlist, as synthesis took it.
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
    golden_x=dont_care
fi

quoted=$(printf "'%s', " "${libs[@]}")
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [${quoted%, }]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    if [ -n "${EQUIV_CONSTANTS:-}" ]; then
        echo "constants: {$EQUIV_CONSTANTS}"
    fi
    if [ -n "${EQUIV_RESET:-}" ]; then
        echo "reset: {$EQUIV_RESET}"
        echo "reset_cycles: 3"
    fi
    if [ -d "$work/in/stages" ]; then
        echo "hints: ['in/stages']"
    fi
    echo "report_json: 'report.json'"
    echo "log_file: 'equiv.log'"
    echo "threads: ${SYNTH_THREADS:-4}"
    echo "budget_wall_s: 1800"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
