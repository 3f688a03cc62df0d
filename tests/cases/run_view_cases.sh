#!/usr/bin/env bash
# ==============================================================================
# run_view_cases.sh        View and clock checks on bad inputs
# ==============================================================================

set -u
cd "$(dirname "$0")/../.."
build=${BUILD:-build/mou}
platform=$FLOW_HOME/platforms/asap7
scratch=$build/cases/views
mkdir -p "$scratch"
failures=0

# The view rules are read once even where the Makefile already includes them
views_make="make --no-print-directory -f Makefile -f flow/views.mk BUILD=$build"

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
        echo "case $name: failed as expected ($(grep -E -m1 "$pattern" "$scratch/$name.log" | sed 's/^ *//' | cut -c1-90))"
    fi
}

# Abstract with M7 obstructions on two reserved tracks
expect abstract_track_blocked "2 M7 rectangles cover a reserved track" python3 checks/abstract_tracks.py \
    --lef tests/cases/abstract_track_blocked.lef --rules "$build/rules.tcl" --platform "$platform"

# Outlines that keep the notch, or hide the abstract's obstructions from a
# chip reader without the OVERLAP layer
outline_check="python3 checks/view_outline.py --settings flow/settings.mk --layer-map $platform/KLayout/asap7.lyt"
expect outline_rectangle "FAIL DEF DIEAREA of 2 points differs from the outline of the settings" \
    $outline_check --def tests/cases/outline_rectangle.def
expect overlap_over_notch "FAIL LEF OVERLAP obstruction \(1 shape\) differs .* within \(160.596 107.190\)" \
    $outline_check --lef tests/cases/overlap_over_notch.lef
expect overlap_first "LAYER M1 follows OVERLAP" $outline_check --lef tests/cases/overlap_first.lef
expect outline_gds_unmarked "FAIL GDS BOUNDARY layer 100/0 \(0 shapes\) is missing" \
    $outline_check --gds "$build/final/mou.gds"

# Layout in the notch: an M2 obstruction of the abstract, an M3 wire of the
# DEF, and an M2 box added to the merged GDS before its outline is marked
expect obstruction_in_notch "FAIL LEF obstruction_in_notch.lef M2: 1 shape in the notch" \
    $outline_check --lef tests/cases/obstruction_in_notch.lef
expect wire_in_notch "FAIL DEF wire_in_notch.def M3: 1 shape in the notch" \
    $outline_check --def tests/cases/wire_in_notch.def

python3 - "$build/final/mou.gds" "$scratch/box_in_notch_raw.gds" <<'EOF'
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
layout.top_cells()[0].shapes(layout.layer(20, 0)).insert(db.DBox(240.0, 160.0, 240.4, 160.018))
layout.write(sys.argv[2])
EOF
if python3 flow/mark_outline.py gds --settings flow/settings.mk --layer-map "$platform/KLayout/asap7.lyt" \
       --input "$scratch/box_in_notch_raw.gds" --out "$scratch/box_in_notch.gds" > "$scratch/box_in_notch_mark.log" 2>&1; then
    expect box_in_notch "FAIL GDS box_in_notch.gds M2 20/0: [0-9]+ shapes? in the notch, for example \(240.000 160.000\) to \(240.400 160.018\)" \
        $outline_check --gds "$scratch/box_in_notch.gds"
else
    echo "case box_in_notch: the GDS with the box was not made (see $scratch/box_in_notch_mark.log)"
    failures=$((failures + 1))
fi
rm -f "$scratch"/box_in_notch*.gds

# Abstract with one pin rectangle moved, against release 1.3's
lef=${VIEW_LEF:-$build/views/mou_1.4.lef}
reference=${REFERENCE_ABSTRACT:-flow/mou_1.3_abstract.json}
if [ ! -f "$lef" ]; then
    echo "case lef_pin_moved: no abstract $lef, so it cannot run"
    failures=$((failures + 1))
else
    sed -f tests/cases/lef_pin_moved.sed "$lef" > "$scratch/lef_pin_moved.lef"
    if cmp -s "$scratch/lef_pin_moved.lef" "$lef"; then
        echo "case lef_pin_moved: the edit changed nothing"
        failures=$((failures + 1))
    else
        expect lef_pin_moved "FAIL LEF lef_pin_moved.lef against .*: pin clk has M4 rect 160.308 109.584 160.548 109.608 where" \
            $outline_check --lef "$scratch/lef_pin_moved.lef" --reference-lef "$reference"
    fi
fi

# SRAM clock pin behind a delay chain, and a write clock left open
expect sram_clock_delay "FAIL  clk skew [0-9.]+ ps is over" $views_make check-clock-case CASE=sram_clock_delay
expect sram_clock_open "no arrival: u_table.g_ram\[0\].u_ram.u_macro/wclk" \
    $views_make check-clock-case CASE=sram_clock_open

expect sram_clock_gated "FAIL  SRAM clock pin g_bank\[0\].u_bank.u_ram.u_macro/clk sits behind g_bank\[0\].u_bank.clockgate.*which is not its wrapper's gate" \
    $views_make check-clock-case CASE=sram_clock_gated
expect sram_clock_free "FAIL  SRAM clock pin g_bank\[0\].u_bank.u_ram.u_macro/clk sits behind no clock gate" \
    $views_make check-clock-case CASE=sram_clock_free
expect sram_clock_foreign "FAIL  SRAM clock pin g_bank\[0\].u_bank.u_ram.u_macro/clk \(apb_pclk\) is not on clk" \
    $views_make check-clock-case CASE=sram_clock_foreign

# A hold buffer between cmd_data[17] and its loads
expect port_path_hold "FAIL  hold buffer hold_case \(BUFx2_ASAP7_75t_L\) is on a path from cmd_\* into u_cls.cmd_ready" \
    $views_make check-port-path-case CASE=port_path_hold

# Functional model at SS with the hold of iss_ready at zero
expect model_arc_changed "FAIL  hold at iss_ready rise from clk, slew 0: model 0.00" \
    $views_make check-model-case CASE=model_arc_changed

# The edited databases are as large as the real one
rm -f "$scratch"/*.odb

if [ "$failures" -ne 0 ]; then
    echo "view cases: $failures cases did not fail as they should"
    exit 1
fi
echo "view cases: every case failed as expected"
