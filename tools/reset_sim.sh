#!/bin/sh
# Four-state run in the simulator with zero-delay cell models
#   tools/reset_sim.sh TOP SEED THREADS 'DEFINES' SOURCES... [+PLUSARGS...]
# Registers and memories start unknown, which is the simulator's default; no -initreg or
# --x-initial may be added here, or the reset check would pass on values it never set.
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
