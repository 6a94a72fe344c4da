#!/bin/bash
# check_lanes.sh "TAKEN" "TRIED" OUT: the partition elaborates at each lane count it takes and stops
# at its guard's message at every other count tried
set -u
taken=" $1 "
tried=$2
out=$3
mkdir -p "$out"
read -r -a sources < <(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(["-I" + f for f in d.get("inc", [])] + d["files"]))' designs/wdec_partition.json)
cells=$(ls "$PLATFORM_DIR"/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v | head -1)

passed=0
failed=0
for lanes in $tried; do
    log=$out/lanes_$lanes.log
    # warnings pass, so that the guard's message is the one thing that stops a count
    verilator --lint-only -Wno-fatal -Wno-lint -Wno-style -GLANES=$lanes --top-module wdec_partition "${sources[@]}" \
        tb/fakeram7_256x32.sv -v "$cells" > "$log" 2>&1
    status=$?
    message=$(grep -m1 "USERFATAL" "$log" | sed 's/^[^:]*: [^:]*:[0-9]*:[0-9]*: //')
    if [[ $taken == *" $lanes "* ]]; then
        if [ $status -eq 0 ] && [ -z "$message" ]; then
            echo "pass lanes/$lanes: elaborates"
            passed=$((passed + 1))
        else
            echo "FAIL lanes/$lanes: does not elaborate, see $log"
            failed=$((failed + 1))
        fi
    elif [ -n "$message" ]; then
        echo "pass lanes/$lanes: refused, $message"
        passed=$((passed + 1))
    else
        echo "FAIL lanes/$lanes: not refused at the guard, see $log"
        failed=$((failed + 1))
    fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
