#!/bin/sh
# Simulator runs of the checks

# Arguments: rtl|gates FILE_LIST TOP [+PLUSARG ...]
set -eu
SIM=${SIM:-poppy}
mode=$1
list=$2
top=$3
shift 3

# Turn the cells' specify blocks off on a netlist
# The kit's models give every path a delay of 0, and their timing checks
# would only flag the zero-delay clock edges.
timing=""
if [ "$mode" = gates ]; then
  timing=-nospecify
fi

exec $SIM sim -f "$list" --top "$top" --seed "${SEED:-1}" --threads "${THREADS:-4}" $timing "$@"
