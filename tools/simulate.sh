#!/bin/sh
# One run of a testbench in the simulator
#   tools/simulate.sh TOP SEED 'DEFINES' SOURCES... [+PLUSARGS...]
set -eu
top=$1
seed=$2
defines=""
for define in $3; do
    defines="$defines -D$define"
done
shift 3

# shellcheck disable=SC2086
exec poppy sim $defines --top "$top" --seed "$seed" --threads 6 "$@"
