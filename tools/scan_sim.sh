#!/bin/sh
# Scan shift run of a netlist in the simulator, from X, with the cells' own delays only
#   tools/scan_sim.sh TOP SEED THREADS 'DEFINES' SOURCES... [+PLUSARGS...]
set -eu
top=$1
seed=$2
threads=$3
defines=""
for define in $4; do
    defines="$defines -D$define"
done
shift 4

# shellcheck disable=SC2086
exec poppy sim $defines --top "$top" --seed "$seed" --threads "$threads" -nospecify "$@"
