#!/bin/bash
# Four-state simulation of a testbench: simulate.sh TOP FILE_LIST [VCD|-] [PLUSARG..]
set -euo pipefail

top=$1
file_list=$2
vcd=${3:--}
shift 3 || shift $#

options=(-f "$file_list" --top "$top" --threads "${SIM_THREADS:-1}" -nospecify)
if [ "$vcd" != "-" ]; then
  options+=(-vcd "$vcd")
fi

exec ${SIMULATE:-poppy sim} "${options[@]}" "$@"
