#!/bin/bash
# each planted fault in the hand-off constraints must fail the comparison with the expected item
set -u
handoff=$(realpath "$1")
out=$2
part=${3:-wdec_partition}
family=${4:-$part}
rm -rf "$out"
mkdir -p "$out"
caught=0
missed=0

# a copy of the hand-off folder's partition, with its constraints replaced
plant() {
    local name=$1
    mkdir -p "$out/$name/$part"
    for file in "$handoff/$part"/*; do
        ln -s "$file" "$out/$name/$part/"
    done
    rm "$out/$name/$part"/*.sdc
}

expect() {
    local name=$1 pattern=$2
    python3 scripts/check_handoff_sdc.py --handoff "$out/$name" --out "$out/$name.check" \
        --part-level "$part" --levels "$part" --modes func --corners SS > "$out/$name.log" 2>&1
    local status=$?
    if [ $status -ne 0 ] && grep -Eq "$pattern" "$out/$name.log"; then
        echo "pass fault/$name: $(grep -E "$pattern" "$out/$name.log" | head -1)"
        caught=$((caught + 1))
    else
        echo "FAIL fault/$name: not caught (exit $status), see $out/$name.log"
        missed=$((missed + 1))
    fi
}

# release 1.0 delivered the project's own constraints, which source the sign-off helper
plant release_1_0
for file in $(printf '%s\n' "$family.sdc" "$family.func.sdc" "$part.func.sdc" | sort -u); do
    cp "constraints/$file" "$out/release_1_0/$part/"
done
expect release_1_0 "^FAIL session/$part/func/SS/handoff: read /opt/signoff"

# one budget 10 ps longer, the west inputs' setup
plant west_budget
awk '/^set_input_delay .* -max [0-9.]+ \$trunk_in$/ { $(NF - 1) = sprintf("%.3f", $(NF - 1) + 10) } { print }' \
    "$handoff/$part/$part.func.sdc" > "$out/west_budget/$part/$part.func.sdc"
if cmp -s "$handoff/$part/$part.func.sdc" "$out/west_budget/$part/$part.func.sdc"; then
    echo "FAIL fault/west_budget: no budget was changed"
    missed=$((missed + 1))
else
    expect west_budget "^FAIL setup/$part/func/SS/west_in: "
fi

echo "$caught caught, $missed missed"
[ $missed -eq 0 ]
