#!/bin/sh
# ==========================================================================
# random_start_sim.sh : simulator commands of the random-start runs
# ==========================================================================

# Usage: tools/random_start_sim.sh two-state FILES.f SEED [PLUSARGS]
#        tools/random_start_sim.sh build FILES.f FOLDER
#        tools/random_start_sim.sh random-init FOLDER SEED [PLUSARGS]
set -eu

mode=$1
shift

case "$mode" in
two-state)
    files=$1
    seed=$2
    shift 2
    # Only xde starts from drawn values, so the bench keeps its own start.
    # Timing checks are off because the kit models run without delays.
    exec poppy sim -f "$files" --top xde_tb --seed 1 --threads 4 --build-threads 4 -nospecify \
        --two-state=random:"$seed" --two-state-module xde "$@"
    ;;
build)
    # The sign-off bench runs in Verilator, whose random start differs from
    # the two-state one in when a disable condition is read.
    exec verilator --binary --timing -Wno-fatal -j 4 --x-initial unique \
        --top-module xde_tb --Mdir "$2" -o xde_random -f "$1"
    ;;
random-init)
    folder=$1
    seed=$2
    shift 2
    exec "$folder/xde_random" +verilator+rand+reset+2 +verilator+seed+"$seed" "$@"
    ;;
*)
    echo "random_start_sim: unknown mode $mode" >&2
    exit 2
    ;;
esac
