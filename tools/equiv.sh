#!/usr/bin/env bash
# usage: equiv.sh LEVEL TOP [bad|bad_synthesis]; tools/equiv.mk sets the rest in the environment
set -euo pipefail
level=$1
top=$2
variant=${3:-good}

# working folder
# the checker refuses paths through symbolic links and inputs in its own folder, so it runs in the real
# folder with its inputs one level below
mkdir -p "$EQUIV_BUILD/$level"
work=$(readlink -f "$EQUIV_BUILD/$level")
stage_dir=$(readlink -f "$EQUIV_STAGE_DIR")
rm -rf "$work/in"
mkdir -p "$work/in"
cd "$work"

# netlists
# the synthesized netlist is compared with the RTL, and the latest layout database, when there is one,
# with the synthesized netlist; both must pass
synthesized=$stage_dir/1_synth.v
if [ ! -f "$synthesized" ]; then
    echo "FAIL $level: no synthesized netlist in $stage_dir"
    exit 1
fi
if grep -Eq '^ *SDF[A-Za-z0-9_]+ ' "$synthesized"; then
    echo "FAIL $level: the synthesized netlist holds scan flops, which this check expects only after layout"
    exit 1
fi
database=$(ls "$stage_dir"/[3-9]_*.odb 2>/dev/null | sort | tail -1 || true)

library_options=()
for library in $EQUIV_LIBS; do
    library_options+=(--lib "$library")
done
box_options=()
for module in $EQUIV_BLACKBOXES; do
    box_options+=(--blackbox "$module")
done

quoted() {
    local first=1
    printf '['
    for item in "$@"; do
        [ $first = 1 ] || printf ', '
        printf "'%s'" "$item"
        first=0
    done
    printf ']'
}

# only exit 0 is a pass; 1 is a difference, 2 no answer within the budget, 3 to 5 refused input or setup
run_job() {
    local name=$1
    local status=0
    timeout $((EQUIV_BUDGET + 300)) $EQUIV_EXE --config $name.yaml > $name.out 2>&1 || status=$?
    grep -E 'Verdict' $name.out || tail -5 $name.out
    echo "$level: $name exit $status"
    return $status
}

# layout netlist
# once the flops are scan flops, the check holds the design in functional mode and leaves the chain
# outputs out; the scan shift simulation covers the chains
scan=0
if [ -n "$database" ]; then
    echo "$level: comparing $database with the synthesized netlist"
    EQUIV_ODB=$database EQUIV_NETLIST=$work/in/netlist.v EQUIV_REMOVE_PORTS="" \
        $PNR_EXE -exit "$EQUIV_TOOLS/equiv_netlist.tcl" > netlist.log 2>&1 || { tail -20 netlist.log; exit 1; }
    if grep -Eq '^ *SDF[A-Za-z0-9_]+ ' in/netlist.v; then
        scan=1
        EQUIV_ODB=$database EQUIV_NETLIST=$work/in/netlist.v EQUIV_REMOVE_PORTS="scan_out*" \
            $PNR_EXE -exit "$EQUIV_TOOLS/equiv_netlist.tcl" > netlist.log 2>&1 || { tail -20 netlist.log; exit 1; }
    fi
fi

# synthesized netlist, without the chain outputs once the layout has chains
cp "$synthesized" in/synthesized.v
if [ "$scan" = 1 ]; then
    python3 "$EQUIV_TOOLS/equiv_drop_output.py" in/synthesized.v scan_out || exit 1
fi

# one changed gate
# the self tests turn the first AND2 of the layout netlist (bad) or of the synthesized netlist
# (bad_synthesis) into an OR2 of the same drive and threshold, which the check must find
if [ "$variant" = bad ] || [ "$variant" = bad_synthesis ]; then
    target=in/synthesized.v
    if [ "$variant" = bad ]; then
        if [ -z "$database" ]; then
            echo "FAIL $level self test: no layout netlist to change"
            exit 1
        fi
        target=in/netlist.v
    fi
    line=$(awk '/^ *AND2x2_ASAP7_75t_[A-Z]+ / {print NR; exit}' $target)
    if [ -z "$line" ]; then
        echo "FAIL $level: no AND2 cell to change in $target"
        exit 1
    fi
    sed -i "${line}s/AND2x2_ASAP7_75t_/OR2x2_ASAP7_75t_/" $target
    echo "$level: changed line $line of $target: $(sed -n "${line}p" $target)"
fi

# reference
port_options=()
if [ "$scan" = 1 ]; then
    port_options+=(--remove-port scan_out)
fi
$SYNTH_EXE ref --top "$top" "${library_options[@]}" "${box_options[@]}" "${port_options[@]}" \
    --threads "$THREADS" --findings reference.findings -o in/reference.v $EQUIV_RTL > reference.log 2>&1 \
    || { tail -20 reference.log; exit 1; }

# open values
# under golden_x: free the netlist has to match whatever value an x of the RTL takes, so findings of x
# are shown and left to the proof
grep -E '^(x|z|undriven|full_case|parallel_case|latch) ' reference.findings || true

# job of the RTL against the synthesized netlist
{
    echo "input_paths:"
    echo "  - ['in/reference.v', 'in/reference.v.boxes']"
    echo "  - ['in/synthesized.v', 'in/reference.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: $(quoted $EQUIV_LIBS)"
    echo "clock: $(quoted $EQUIV_CLOCKS)"
    echo "golden_x: free"
    echo "report_json: 'synthesis.json'"
    echo "log_file: 'synthesis.log'"
    echo "threads: $THREADS"
    echo "budget_wall_s: $EQUIV_BUDGET"
    # synthesis drops registers that are constant or equal to others, and every kit flop stores the
    # complement of its data pin, so registers cannot pair one to one; each power-up of the netlist must
    # then behave as some power-up of the RTL
    echo "mode: replace"
    # every register clears through a synchronous reset that acts only while the reset is held, and the
    # top's resets pass two-flop synchronizers, so both designs are compared from a reset held for 4 cycles
    if [ -n "${EQUIV_RESETS:-}" ]; then
        echo "reset: {$(for name in $EQUIV_RESETS; do printf '%s: 0, ' "$name"; done | sed 's/, $//')}"
        echo "reset_cycles: 4"
        # data registers have no reset on purpose (response, fill and select data); after the reset
        # each may hold any value, the same in both designs
        echo "unset_registers: chosen_after_reset"
    fi
    # the synthesis tool writes the reference in word-level cells
    echo "coarse_cells: true"
    # with two clocks the pulse guard cannot run; crossings are proved by the sign-off crossing check
    if [ "$(echo $EQUIV_CLOCKS | wc -w)" -gt 1 ]; then
        echo "control_rule: off"
    fi
} > synthesis.yaml

# job of the synthesized netlist against the layout netlist
# layout keeps every register and its name, and adds buffers, sizes, threshold swaps, the clock tree
# and the scan muxes, so the registers pair one to one
if [ -n "$database" ]; then
    {
        echo "input_paths:"
        echo "  - ['in/synthesized.v', 'in/reference.v.boxes']"
        echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
        echo "verilog_design1_top: '$top'"
        echo "verilog_design2_top: '$top'"
        echo "liberty_files: $(quoted $EQUIV_LIBS)"
        echo "clock: $(quoted $EQUIV_CLOCKS)"
        echo "report_json: 'layout.json'"
        echo "log_file: 'layout.log'"
        echo "threads: $THREADS"
        echo "budget_wall_s: $EQUIV_BUDGET"
        echo "registers: paired"
        # the pulse guard reads the scan flops' data pins as pulsing where the synthesized flops'
        # cannot, although scan_en holds their multiplexers; glitches stay with the first job and
        # the sign-off crossing check
        echo "control_rule: off"
        # functional mode only, after scan insertion
        if [ "$scan" = 1 ]; then
            echo "constants: {scan_en: 0, test_mode: 0}"
        fi
    } > layout.yaml
fi

# checks
failed=0
synthesis_status=0
run_job synthesis || synthesis_status=$?
layout_status=0
if [ -n "$database" ]; then
    run_job layout || layout_status=$?
fi
if [ "$variant" != good ]; then
    if [ $synthesis_status -eq 1 ] || [ $layout_status -eq 1 ]; then
        echo "PASS $level self test: the changed gate was found"
        exit 0
    fi
    echo "FAIL $level self test: a changed gate must give exit 1"
    exit 1
fi
if [ $synthesis_status -ne 0 ]; then
    echo "FAIL $level: the synthesized netlist, see $work/synthesis.log"
    failed=1
fi
if [ $layout_status -ne 0 ]; then
    echo "FAIL $level: the layout netlist, see $work/layout.log"
    failed=1
fi
[ $failed = 0 ] || exit 1
echo "PASS $level equivalence"
