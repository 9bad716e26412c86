#!/bin/bash
# ----------------------------------------------------------------------------
# equiv.sh    Reference, job and proof of one placed netlist
# ----------------------------------------------------------------------------

set -euo pipefail

design=$1
work=$(realpath "$EQUIV_WORK")
placed=$(realpath "$NETLIST_FILE")
held_port=scan_en
removed_port=scan_out

# ============================================================================
# Clocks
# ============================================================================

clocks=$(sed -n 's/.*create_clock .*get_ports  *\([A-Za-z0-9_]*\)\].*/\1/p' "$SDC_FILE" | sort -u)
if [ -z "$clocks" ]; then
    echo "equiv: no clock found in $SDC_FILE" >&2
    exit 1
fi
clock_count=$(echo "$clocks" | wc -l)

# ============================================================================
# Two netlists
# ============================================================================

# With GOLDEN_NETLIST set, the placed netlist is proved against another netlist of the design instead of the
# RTL. Both keep their scan chains and no input is held, so the registers pair one to one by name and the
# scan paths are compared as well.
if [ -n "${GOLDEN_NETLIST:-}" ]; then
    mkdir -p "$work/in"
    cp "$(realpath "$GOLDEN_NETLIST")" "$work/in/golden.v"
    cp "$placed" "$work/in/net.v"
    netlist_libs=()
    for lib in $LIB_FILES $MACRO_LIBS; do
        netlist_libs+=("'$(realpath "$lib")'")
    done
    {
        echo "input_paths: ['in/golden.v', 'in/net.v']"
        echo "verilog_design1_top: '$design'"
        echo "verilog_design2_top: '$design'"
        echo "liberty_files: [$(IFS=,; echo "${netlist_libs[*]}" | sed 's/,/, /g')]"
        echo "registers: paired"
        echo "clock: [$(printf "'%s', " $clocks | sed 's/, $//')]"
        echo "threads: $THREADS"
        echo "budget_wall_s: $EQUIV_WALL"
        if [ -n "${EQUIV_DIFFERENCES:-}" ]; then
            echo "max_reported_differences: $EQUIV_DIFFERENCES"
        fi
        echo "report_json: report.json"
        echo "log_file: eqcheck.log"
    } > "$work/job.yaml"

    # Only exit 0 is a proof: 1 is a difference, 2 no answer within the budget.
    cd "$work"
    start=$SECONDS
    status=0
    eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
    echo "$status" > status
    grep -A 4 -E '^(EQUIVALENT|NOT EQUIVALENT|NO ANSWER)|Verdict:' eqcheck.out || tail -5 eqcheck.out
    echo "equiv: $design netlists exit $status after $((SECONDS - start)) s"
    exit $status
fi

# ============================================================================
# Reference
# ============================================================================

# The checker runs in the work folder and takes no path through a link.
libs=()
lib_options=()
for lib in $LIB_FILES $MACRO_LIBS; do
    libs+=("$(realpath "$lib")")
    lib_options+=(--lib "$lib")
done
gatesyn ref --top "$design" "${lib_options[@]}" --remove-port "$removed_port" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" $RTL_FILES > "$work/ref.log" 2>&1

# The job keeps golden_x: free, so an x of the reference has to be matched whatever it holds; the list
# is shown so that a failure there is read against it.
grep -E '^(x|z|undriven|full_case|parallel_case) ' "$work/in/ref.findings" || true

# ============================================================================
# Netlist without scan outputs
# ============================================================================

# The scan outputs leave the port list and become plain wires, so the chains stay as placed.
perl -0pe "s/,\\s*$removed_port(?=\\s*[,)])//; s/^ output (\\[\\d+:\\d+\\] )?$removed_port;/ wire \$1$removed_port;/m" \
    "$placed" > "$work/in/net.v"
if grep -q -E "^ output (\\[[0-9]+:[0-9]+\\] )?$removed_port;" "$work/in/net.v" \
   || ! grep -q -E "^ wire (\\[[0-9]+:[0-9]+\\] )?$removed_port;" "$work/in/net.v"; then
    echo "equiv: $removed_port not taken off the netlist" >&2
    exit 1
fi

# ============================================================================
# Job
# ============================================================================

quoted() { printf "'%s', " "$@" | sed 's/, $//'; }

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$design'"
    echo "verilog_design2_top: '$design'"
    echo "liberty_files: [$(quoted "${libs[@]}")]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: [$(quoted $clocks)]"
    if [ "$clock_count" -gt 1 ]; then
        echo "control_rule: off"
    fi
    echo "constants: {$held_port: 0}"
    echo "hints: ['in/stages']"
    echo "threads: $THREADS"
    echo "budget_wall_s: $EQUIV_WALL"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# ============================================================================
# Proof
# ============================================================================

# Only exit 0 is a proof: 1 is a difference, 2 no answer within the budget.
cd "$work"
start=$SECONDS
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep 'Verdict:' eqcheck.out || tail -5 eqcheck.out
echo "equiv: $design exit $status after $((SECONDS - start)) s"
exit $status
