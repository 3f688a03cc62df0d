#!/usr/bin/env bash
# ==============================================================================
# run_sim_cases.sh         Reset and scan simulations on bad inputs
# ==============================================================================

set -u
cd "$(dirname "$0")/../.."
sim_out=${SIM_OUT:-build/mou/sim}
scan_netlist=${SCAN_NETLIST:-build/mou/final/mou.v}
scan_table=${SCAN_TABLE:-build/mou/scan_chains.txt}
threads=${THREADS:-4}
scratch=$sim_out/cases
mkdir -p "$scratch"
failures=0

# The outer make's variables would override those given to the inner one
simulation() {
    env -u MAKEFLAGS -u MAKEOVERRIDES -u MFLAGS make --no-print-directory -f checks/checks.mk THREADS="$threads" "$@"
}

# expect NAME PATTERN COMMAND...: the command must fail and print PATTERN
expect() {
    local name=$1 pattern=$2
    shift 2
    if "$@" > "$scratch/$name.log" 2>&1; then
        echo "case $name: passed a bad input"
        failures=$((failures + 1))
    elif ! grep -qE "$pattern" "$scratch/$name.log"; then
        echo "case $name: failed without '$pattern'"
        failures=$((failures + 1))
    else
        echo "case $name: failed as expected ($(grep -E -m1 "$pattern" "$scratch/$name.log" | cut -c1-90))"
    fi
}

# edit NAME SOURCE COPY: the case's sed script applied to a copy
edit() {
    sed -f "tests/cases/$1.sed" "$2" > "$3"
    if cmp -s "$2" "$3"; then
        echo "case $1: the edit changed nothing"
        failures=$((failures + 1))
        return 1
    fi
}

# Reset: the issue buffer's valid bit without its reset
mkdir -p "$scratch/issue_valid_no_reset"
issue_copy=$scratch/issue_valid_no_reset/mou_issue.sv
if edit issue_valid_no_reset rtl/mou_issue.sv "$issue_copy"; then
    rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
    rtl=${rtl/rtl\/mou_issue.sv/$issue_copy}
    expect issue_valid_no_reset "iss_valid is x" \
        simulation reset-sim-rtl RESET_RTL="$rtl" SIM_OUT="$scratch/issue_valid_no_reset"
fi

# Scan flush, on edited copies of the routed netlist
for name in scan_in_swap scan_out_cut; do
    if [ ! -f "$scan_netlist" ] || [ ! -f "$scan_table" ]; then
        echo "case $name: no routed netlist or chain table, so it cannot run"
        failures=$((failures + 1))
        continue
    fi
    mkdir -p "$scratch/$name"
    if edit "$name" "$scan_netlist" "$scratch/$name/mou.v"; then
        case $name in
            scan_in_swap) pattern="chain [23]: [0-9]+ stages measured" ;;
            scan_out_cut) pattern="chain 6: the walking one never reached" ;;
        esac
        expect "$name" "$pattern" simulation scan-flush SCAN_NETLIST="$scratch/$name/mou.v" \
            SCAN_TABLE="$scan_table" SIM_OUT="$scratch/$name"
        rm -f "$scratch/$name/mou.v" "$scratch/$name/scan_netlist.v"
    fi
done

if [ "$failures" -ne 0 ]; then
    echo "simulation cases: $failures cases did not fail as they should"
    exit 1
fi
echo "simulation cases: every case failed as expected"
