#!/usr/bin/env bash
# ==============================================================================
# run_cases.sh             Own checks on bad inputs, each expected to fail
# ==============================================================================

set -u
cd "$(dirname "$0")/../.."
build=${BUILD:-build/mou}
platform=$FLOW_HOME/platforms/asap7
scratch=$build/cases
mkdir -p "$scratch"
failures=0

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

# Floorplan and scan targets, on edited copies of the placed design or of
# the layout given as third argument
floorplan_case() {
    local name=$1 layout=${3:-$build/placed.def}
    sed -f "tests/cases/$name.sed" "$layout" > "$scratch/$name.def"
    if cmp -s "$scratch/$name.def" "$layout"; then
        echo "case $name: the edit changed nothing"
        failures=$((failures + 1))
        return
    fi
    expect "$name" "$2" python3 checks/floorplan_check.py --def "$scratch/$name.def" \
        --plan "$build/floorplan_plan.json" --settings flow/settings.mk --rules "$build/rules.tcl" --platform "$platform"
}
floorplan_case macro_faces_outline "FAIL  macro orientation"
floorplan_case pin_on_wrong_edge   "FAIL  pin sides"
floorplan_case chain_cut           "FAIL  scan chains"
floorplan_case gate_enable_tied    "FAIL  scan enable"
floorplan_case sync_stage0_ends    "starts or ends on synchronizer stage"
floorplan_case spare_input_open    "FAIL  spare cells +spare_lane2_oa332_3/C1 is not tied low"
floorplan_case spare_not_fixed     "FAIL  spare cells +spare_bank3_inv_0 is PLACED, not FIXED"
floorplan_case spare_missing       "FAIL  spare cells +island table has 3 AO32x2_ASAP7_75t_L, the mix has 4"
floorplan_case spare_cover_renamed "FAIL  spare cells .* um from the nearest island centre"

# A used spare with an input taken off its net, on the first layout that holds
# a used spare. A revision takes spares into use, a release has none.
used_layout=
for layout in placed.def 11_eco.def; do
    if [ "$layout" = 11_eco.def ] && [ "${CASES:-all}" = placed ]; then
        continue
    fi
    if [ -f "$build/$layout" ] && grep -qE '\( spare_[a-z0-9_]+ Y \)' "$build/$layout"; then
        used_layout=$build/$layout
        break
    fi
done
if [ -n "$used_layout" ]; then
    floorplan_case spare_used_open "FAIL  spare cells +used spare spare_[a-z0-9_]+ has input A[0-9]* open" "$used_layout"
    rm -f "$scratch/spare_used_open.def"
else
    echo "case spare_used_open: skipped, the layout has no used spare"
fi

# Starting utilization of the pinned outline, on an edited copy of the plan
sed -f tests/cases/outline_too_small.sed "$build/floorplan_plan.json" > "$scratch/outline_too_small.json"
expect outline_too_small "FAIL  utilization start" python3 checks/floorplan_check.py --def "$build/placed.def" \
    --plan "$scratch/outline_too_small.json" --settings flow/settings.mk --rules "$build/rules.tcl" --platform "$platform"

# Clock gates, on an edited copy of the synthesized netlist
sed -f tests/cases/ungated_register_gated.sed "$build/synth/mou.v" > "$scratch/ungated_register_gated.v"
expect ungated_register_gated "FAIL  u_regs.rdata_extra.* behind" python3 checks/clock_gates.py \
    --netlist "$scratch/ungated_register_gated.v" --settings flow/settings.mk --out "$scratch/clock_gates.txt"

# Quarter utilization
expect quarter_crowded "NW over the block" python3 checks/quarter_utilization.py \
    --def tests/cases/quarter_crowded.def --plan tests/cases/quarter_crowded.json \
    --settings flow/settings.mk --platform "$platform"

# Manufacturability rules
expect rules_m7_horizontal "M7 runs horizontal" python3 checks/manufacturing_rules.py \
    --platform "$platform" --settings flow/settings.mk --tech-lef tests/cases/rules_m7_horizontal.lef \
    --out "$scratch/rules.tcl"

# Manufacturability report: rules that the kit no longer gives, and a
# design without routes, on which two of the rules have nothing to count
sed -f tests/cases/rules_stale.sed "$build/rules.tcl" > "$scratch/rules_stale.tcl"
if cmp -s "$scratch/rules_stale.tcl" "$build/rules.tcl"; then
    echo "case rules_stale: the edit changed nothing"
    failures=$((failures + 1))
else
    expect rules_stale "is not what the kit and settings give now" python3 checks/manufacturing_report.py \
        --def "$build/placed.def" --settings flow/settings.mk --rules "$scratch/rules_stale.tcl" \
        --platform "$platform" --out "$scratch/rules_stale.rst"
fi
expect report_unrouted "nothing was counted for clock trunk layers" python3 checks/manufacturing_report.py \
    --def "$build/placed.def" --settings flow/settings.mk --rules "$build/rules.tcl" --platform "$platform" \
    --out "$scratch/report_unrouted.rst"

# Reserved M7 tracks, on hand-written layouts: a wire across a track, via
# landings that reach into a track's clear band, and a via defined nowhere.
# They need no routed design, so they run in both sets.
counts_case() {
    local name=$1 pattern=$2 layout=$3
    expect "$name" "$pattern" python3 checks/manufacturing_counts.py --def "$layout" --settings flow/settings.mk \
        --rules "$build/rules.tcl" --platform "$platform"
}
counts_case reserved_m7_across "signal shapes on reserved M7 tracks +1 of 1 M7 shapes" tests/cases/reserved_m7_across.def
counts_case reserved_m7_via    "signal shapes on reserved M7 tracks +2 of 2 M7 shapes" tests/cases/reserved_m7_via.def
sed -f tests/cases/reserved_m7_unknown_via.sed tests/cases/reserved_m7_via.def > "$scratch/reserved_m7_unknown_via.def"
counts_case reserved_m7_unknown_via "via VIA78_UNDEFINED is defined neither" "$scratch/reserved_m7_unknown_via.def"

# Manufacturability counts and report, on an edited copy of the routed
# design. The set run in CI stops at placement and leaves these cases to the
# routed flow.
if [ "${CASES:-all}" = placed ]; then
    echo "case trunk_below_m5: belongs to the routed set, not run in the placed set"
    echo "case trunk_below_m5_report: belongs to the routed set, not run in the placed set"
elif [ -f "$build/11_eco.def" ]; then
    sed -f tests/cases/trunk_below_m5.sed "$build/11_eco.def" > "$scratch/trunk_below_m5.def"
    expect trunk_below_m5 "clock trunk nets with wire below M5 beyond pin access +[1-9]" \
        python3 checks/manufacturing_counts.py --def "$scratch/trunk_below_m5.def" --settings flow/settings.mk \
        --rules "$build/rules.tcl" --platform "$platform"
    expect trunk_below_m5_report "^    clknet_0_clk$" python3 checks/manufacturing_report.py \
        --def "$scratch/trunk_below_m5.def" --settings flow/settings.mk --rules "$build/rules.tcl" \
        --platform "$platform" --out "$scratch/trunk_below_m5.rst"
else
    echo "case trunk_below_m5: no routed design, so it cannot run"
    echo "case trunk_below_m5_report: no routed design, so it cannot run"
    failures=$((failures + 2))
fi

# Scan chains as the clock tree stage reordered them, on an edited copy of the
# routed design
if [ "${CASES:-all}" = placed ]; then
    echo "case routed_stage0_ends: belongs to the routed set, not run in the placed set"
elif [ -f "$build/11_eco.def" ]; then
    sed -f tests/cases/sync_stage0_ends.sed "$build/11_eco.def" > "$scratch/routed_stage0_ends.def"
    expect routed_stage0_ends "starts or ends on synchronizer stage" python3 checks/floorplan_check.py \
        --def "$scratch/routed_stage0_ends.def" --plan "$build/floorplan_plan.json" --settings flow/settings.mk \
        --rules "$build/rules.tcl" --platform "$platform" --scan-only
    rm -f "$scratch/routed_stage0_ends.def"
else
    echo "case routed_stage0_ends: no routed design, so it cannot run"
    failures=$((failures + 1))
fi

# Placed design: a constraint that names nothing
expect unmatched_name "name matched nothing" make --no-print-directory check-placed-design \
    BUILD="$build" SDC="$PWD/tests/cases/unmatched_name.sdc" LOGS="$PWD/$scratch"

if [ "$failures" -ne 0 ]; then
    echo "check cases: $failures cases did not fail as they should"
    exit 1
fi
echo "check cases: every case failed as expected"
