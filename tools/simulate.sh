#!/bin/bash
# four-state simulation of one testbench: simulate.sh TOP FILE_LIST
set -euo pipefail
top=$1
list=$2
exec poppy sim -f "$list" --top "$top" -nospecify --threads "${SIM_THREADS:-4}"
