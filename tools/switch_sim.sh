#!/bin/sh
# Gate-level run with SDF delays in the simulator
#   tools/switch_sim.sh TOP SEED THREADS 'DEFINES' SOURCES... [+PLUSARGS...]
# The SDF's maximum values are taken. Notifiers rest, so that a synchronizer's first stage
# that meets an asynchronous edge keeps a 0 or 1: the violation is reported, not turned to X.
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
exec poppy sim $defines --top "$top" --seed "$seed" --threads "$threads" -sdf_mtm max +no_notifier "$@"
