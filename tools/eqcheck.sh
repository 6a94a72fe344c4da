#!/bin/bash
# proves a level's last netlist equal to its RTL: eqcheck.sh LEVEL FOLDER THREADS [NETLIST]
set -euo pipefail
level=$1
folder=$(realpath "$2")
threads=$3
netlist=${4:-final.v}
kit=$PLATFORM_DIR
root=$PWD

# eqcheck refuses paths through links and inputs in its own folder
work=$folder/eqcheck
rm -rf "$work"
mkdir -p "$work/in"

# slow-corner libraries, unpacked
libs=()
for vt in RVT LVT SLVT; do
    for group in AO INVBUF OA SIMPLE; do
        file=$(ls $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz | sort | head -1)
        name=$(basename "${file%.gz}")
        zcat "$file" > "$work/in/$name"
        libs+=("in/$name")
    done
    file=$(ls $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib | head -1)
    cp "$file" "$work/in/"
    libs+=("in/$(basename "$file")")
done
cp $kit/lib/NLDM/fakeram7_256x32.lib "$work/in/"
libs+=(in/fakeram7_256x32.lib)
part=${PART_LEVEL:-wdec_partition}

# the top's reset passes a synchronizer and a registered fan-out, the partition's a register
reset_cycles=2
boxes=()
if [ "$level" = "${TOP_LEVEL:-auklet_wdec}" ]; then
    reset_cycles=8
    cp "$root/build/$part/${part}_slow.lib" "$work/in/"
    libs+=("in/${part}_slow.lib")
    boxes=(--blackbox "$part")
fi
lib_args=()
for lib in "${libs[@]}"; do
    lib_args+=(--lib "$work/$lib")
done

# reference from the RTL, without the scan outputs that only the netlist drives
rtl=$(python3 -c 'import json, sys, glob; print(" ".join(f for p in json.load(open(sys.argv[1]))["files"] for f in sorted(glob.glob(p))))' designs/$level.json)
gatesyn ref --top $level "${lib_args[@]}" "${boxes[@]}" --remove-port scan_out --threads $threads \
    -o "$work/in/ref.v" --findings "$work/findings.txt" $rtl > "$work/ref.log" 2>&1

# netlist of the last stage, with scan_out turned into an inner net
python3 tools/drop_port.py "$folder/$netlist" scan_out > "$work/in/net.v"

list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${list%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
reset: {rst_n: 0}
reset_cycles: $reset_cycles
hints: ['$folder/stages']
threads: $threads
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
JOB
cd "$work"
eqcheck --config job.yaml
