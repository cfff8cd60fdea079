#!/bin/bash
# ==========================================================================
# mutant_verdicts.sh : the verdict of make mutant-proofs
# ==========================================================================

# Usage: scripts/mutant_verdicts.sh DIR RUN_LIST PENDING
#   DIR holds a folder for each proof, named REVISION_NUMBER, with its
#   status (0 proved, 1 a difference, 2 undecided, 3 no run), its verdict
#   line when proved and its figure when undecided. RUN_LIST has a line for
#   each proof of this run: its name and the exit status of its make.
#   PENDING is the list of open items. Its rows under a proof's name
#   (base_19, eco_20, 3w_98) name proofs that have been seen to end
#   undecided, each with its figure: such a proof is reported as a miss,
#   with the figure of this run, and does not fail the run. Rows under other
#   keys are not read here, and a missing list has no rows. Everything else
#   that is not a proof fails the run, and so does a proof that ended
#   non-zero beside a status 0, which an earlier run can have left.
set -uo pipefail

if [ $# -ne 3 ]; then
    echo "usage: mutant_verdicts.sh DIR RUN_LIST PENDING"
    exit 1
fi
dir=$1
run_list=$2
pending=$3

failed=0
missed=0
fail() { echo "FAILED $1"; failed=1; }

if [ ! -s "$run_list" ]; then
    echo "FAILED no proof ran: $run_list is missing or empty"
    echo "mutant-proofs: a proof did not pass"
    exit 1
fi

# Rows under a proof's name: the key and its figure
misses=" "
if [ -e "$pending" ]; then
    while read -r key reason; do
        case $key in ''|'#'*) continue ;; esac
        [[ "$key" =~ ^(base|eco|3w)_[0-9]+[a-z]*$ ]] || continue
        if [ -z "$reason" ]; then
            fail "$key: its row in $pending has no figure"
        fi
        misses="$misses$key "
    done < "$pending"
fi

while read -r name code rest; do
    [ -n "$name" ] || continue
    if ! [[ "$code" =~ ^[0-9]+$ ]] || [ -n "$rest" ]; then
        fail "unparsed line of $run_list: $name $code $rest"
        continue
    fi
    status=$(cat "$dir/$name/status" 2> /dev/null || echo none)
    figure=$(cat "$dir/$name/figure" 2> /dev/null | paste -sd ';' - || true)
    if [ "$code" -ne 0 ] && [ "$status" = 0 ]; then
        fail "$name: its run ended with exit $code, and the status 0 in $dir/$name is not its own"
        continue
    fi
    case $status in
        0)
            if [ -s "$dir/$name/verdict" ]; then
                cat "$dir/$name/verdict"
                case $misses in *" $name "*)
                    echo "  ($name has a row in $pending and was decided in this run: the row is to be removed)" ;;
                esac
            else
                fail "$name: status 0 but no verdict line"
            fi ;;
        2)
            if [ -z "$figure" ]; then
                fail "$name: undecided, with no figure"
            elif [[ "$misses" == *" $name "* ]]; then
                echo "MISS $name: $figure (a row of $pending)"
                missed=$((missed + 1))
            else
                fail "$name: undecided, and without a row in $pending: $figure"
            fi ;;
        1)    fail "$name: a difference was found, see $dir/$name" ;;
        none) fail "$name: no status (exit $code), see $dir/$name" ;;
        *)    fail "$name: the proof could not run (status $status), see $dir/$name" ;;
    esac
done < "$run_list"

for name in $misses; do
    grep -q "^$name " "$run_list" || fail "$name: has a row in $pending and was not run"
done

if [ $failed -ne 0 ]; then
    echo "mutant-proofs: a proof did not pass"
    exit 1
fi
if [ $missed -ne 0 ]; then
    echo "mutant-proofs: every other proof passed; $missed misses, each a row of $pending"
else
    echo "mutant-proofs: all proved"
fi
