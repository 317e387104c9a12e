#!/bin/bash
# Four-state simulation of a testbench: simulate.sh TOP FILE_LIST [VCD|-] [PLUSARG..]
# SIM_RANDOM_START=SEED and SIM_RANDOM_MODULE=NAME start that module's registers at random.
set -euo pipefail

top=$1
file_list=$2
vcd=${3:--}
shift 3 || shift $#

options=(-f "$file_list" --top "$top" --threads "${SIM_THREADS:-1}" -nospecify)
if [ "$vcd" != "-" ]; then
  options+=(-vcd "$vcd")
fi

# Random start: every register of SIM_RANDOM_MODULE (and below) starts from values drawn with
# seed SIM_RANDOM_START, simulated in two states.
if [ -n "${SIM_RANDOM_START:-}" ]; then
  options+=("--two-state=random:$SIM_RANDOM_START" --two-state-module "${SIM_RANDOM_MODULE:?no module for the random start}")
fi

exec ${SIMULATE:-poppy sim} "${options[@]}" "$@"
