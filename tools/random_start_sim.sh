#!/bin/sh
# ==========================================================================
# random_start_sim.sh : simulator commands of the random-start runs
# ==========================================================================

# Usage: tools/random_start_sim.sh two-state FILES.f SEED [PLUSARGS]
#        tools/random_start_sim.sh cell-start FILES.f SEED TOP
#        tools/random_start_sim.sh netlist FILES.f SEED [PLUSARGS]
#        tools/random_start_sim.sh build FILES.f FOLDER
#        tools/random_start_sim.sh random-init FOLDER SEED [PLUSARGS]
set -eu

mode=$1
shift

# Several runs go side by side, so each simulates on one thread.
case "$mode" in
two-state)
    files=$1
    seed=$2
    shift 2
    # Only xde starts from drawn values, so the bench keeps its own start.
    # Timing checks are off because the kit models run without delays.
    exec poppy sim -f "$files" --top xde_tb --seed 1 --threads 1 --build-threads 1 -nospecify \
        --two-state=random:"$seed" --two-state-module xde "$@"
    ;;
cell-start)
    exec poppy sim -f "$1" --top "$3" --seed 1 --threads 1 --build-threads 1 -nospecify \
        --timescale 1ns/10ps -initreg random:"$2"
    ;;
netlist)
    files=$1
    seed=$2
    shift 2
    # The cell tables start from drawn values and every net from X. The
    # netlist has no time unit of its own, so one is given.
    exec poppy sim -f "$files" --top xde_tb --seed 1 --threads 1 --build-threads 1 -nospecify \
        --timescale 1ns/10ps -initreg random:"$seed" "$@"
    ;;
build)
    # The sign-off bench runs in Verilator, whose random start differs from
    # the two-state one in when a disable condition is read. A drawn start
    # value is taken as a change from X, so a reset net that starts low
    # gives its falling edge at time 0, as a level reset would act.
    exec verilator --binary --timing -Wno-fatal -j 4 --x-initial unique --x-initial-edge \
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
