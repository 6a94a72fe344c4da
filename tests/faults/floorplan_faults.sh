#!/bin/bash
# deliberate test bug: plants each floorplan, scan and cell flavour fault in a copy of the placed design or the flow settings,
# and counts a fault as caught when its item passes on the clean copy and fails on the broken one
set -u
level=$1
def=${2:-build/$level/3_3_place.def}
settings=${CHECK_SETTINGS:-flow/$level.settings.tcl}
out=build/checks/faults/$level
mkdir -p "$out"
openroad="openroad -no_init -exit"

run_check() {
    CHECK_LEVEL=$level CHECK_DEF=$1 CHECK_SETTINGS=$2 $openroad scripts/check_floorplan.tcl > "$3" 2>&1
}

run_check "$def" "$settings" "$out/clean.log"
caught=0
missed=0
judge() {
    local fault=$1 item=$2 log=$3
    if grep -q "^FAIL $item:" "$out/clean.log"; then
        echo "FAIL $fault: $item fails on the clean copy too"
        missed=$((missed + 1))
    elif grep -q "^FAIL $item:" "$log"; then
        echo "pass $fault: $(grep -m1 "^FAIL $item:" "$log")"
        caught=$((caught + 1))
    else
        echo "FAIL $fault: $item was not caught, see $log"
        missed=$((missed + 1))
    fi
}

# faults planted in the layout
if [ "$level" = "${PART_LEVEL:-wdec_partition}" ]; then
    faults="macro_turned:macros/orientation macro_outside:macros/inside_core macro_lifted:macros/flush
            cell_in_keepout:keepout pin_wrong_side:pins/sides pin_wrong_layer:pins/layers
            chain_cut:scan/chain2 chains_joined:scan/chain0 core_widened:utilization"
else
    faults="macro_turned:macros/orientation cell_in_keepout:keepout pin_wrong_side:pins/sides
            pin_wrong_layer:pins/layers chain_cut:scan/chain2 chains_joined:scan/chain0
            partition_moved:partitions/channels partitions_swapped:partitions/order
            cell_in_channel:partitions/plain_channels die_squashed:outline/aspect
            east_pin_stray:pins/east_order west_pins_low:pins/west_middle passthrough_cut:scan/partitions"
fi
for entry in $faults; do
    fault=${entry%%:*}
    item=${entry#*:}
    if ! CHECK_LEVEL=$level CHECK_DEF=$def FAULT=$fault FAULT_DEF=$out/$fault.def \
            $openroad tests/faults/break_floorplan.tcl > "$out/$fault.break.log" 2>&1; then
        echo "FAIL $fault: the fault could not be planted, see $out/$fault.break.log"
        missed=$((missed + 1))
        continue
    fi
    run_check "$out/$fault.def" "$settings" "$out/$fault.log"
    judge "$fault" "$item" "$out/$fault.log"
done

# a signal wire above the top routing layer
awk '/^NETS / { nets = 1 } /^END NETS/ { nets = 0 }
     nets && !done && / NEW M3 \( [^)]*\) \(/ { sub(/ NEW M3 /, " NEW M8 "); done = 1 }
     nets && !done && /\+ USE SIGNAL/ { sub(/\+ USE SIGNAL/, "+ ROUTED M8 ( 1000 1000 ) ( 5000 * ) + USE SIGNAL"); done = 1 }
     { print }' "$def" > "$out/wire_high_layer.def"
run_check "$out/wire_high_layer.def" "$settings" "$out/wire_high_layer.log"
judge wire_high_layer wires/layers "$out/wire_high_layer.log"

# faults planted in the flow settings
cp "$settings" "$out/signal_layers.settings.tcl"
echo "set signal_layers M2-M8" >> "$out/signal_layers.settings.tcl"
run_check "$def" "$out/signal_layers.settings.tcl" "$out/signal_layers.log"
judge signal_layers settings/signal_layers "$out/signal_layers.log"
cp "$settings" "$out/scan_chains.settings.tcl"
echo "set scan_chains 9" >> "$out/scan_chains.settings.tcl"
run_check "$def" "$out/scan_chains.settings.tcl" "$out/scan_chains.log"
judge scan_chains settings/scan_chains "$out/scan_chains.log"

# the same layout with every RVT cell swapped for its SLVT twin
CHECK_LEVEL=$level CHECK_DEF=$def $openroad scripts/check_vt_share.tcl > "$out/vt_clean.log" 2>&1
sed '/^COMPONENTS/,/^END COMPONENTS/ s/_ASAP7_75t_R /_ASAP7_75t_SL /' "$def" > "$out/slvt_swapped.def"
CHECK_LEVEL=$level CHECK_DEF=$out/slvt_swapped.def $openroad scripts/check_vt_share.tcl > "$out/slvt_swapped.log" 2>&1
if grep -q "^FAIL slvt_share/" "$out/vt_clean.log"; then
    echo "FAIL slvt_swapped: slvt_share fails on the clean copy too"
    missed=$((missed + 1))
elif grep -q "^FAIL slvt_share/" "$out/slvt_swapped.log"; then
    echo "pass slvt_swapped: $(grep -m1 "^FAIL slvt_share/" "$out/slvt_swapped.log")"
    caught=$((caught + 1))
else
    echo "FAIL slvt_swapped: slvt_share was not caught, see $out/slvt_swapped.log"
    missed=$((missed + 1))
fi

echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ]
