#!/bin/bash
# ==========================================================================
# mutant_verdicts.sh : the verdict of make mutant-proofs
# ==========================================================================

# Usage: scripts/mutant_verdicts.sh DIR RUN_LIST [MISS..]
#   DIR holds a folder for each proof, named REVISION_NUMBER, with its
#   status (0 proved, 1 a difference, 2 undecided, 3 no run), its verdict
#   line when proved and its figure when undecided. RUN_LIST names the
#   proofs of this run, one to a line. Each MISS names a proof that has been
#   seen to end undecided: it is reported as a miss, with its figure, and
#   does not fail the run. Everything else that is not a proof fails it.
set -uo pipefail

dir=$1
run_list=$2
shift 2
misses=" $* "

failed=0
missed=0
fail() { echo "FAILED $1"; failed=1; }

if [ ! -s "$run_list" ]; then
    echo "FAILED no proof ran: $run_list is missing or empty"
    echo "mutant-proofs: a proof did not pass"
    exit 1
fi

while read -r name; do
    [ -n "$name" ] || continue
    status=$(cat "$dir/$name/status" 2> /dev/null || echo none)
    figure=$(cat "$dir/$name/figure" 2> /dev/null | paste -sd ';' - || true)
    case $status in
        0)
            if [ -s "$dir/$name/verdict" ]; then
                cat "$dir/$name/verdict"
                case $misses in *" $name "*)
                    echo "  ($name is listed as a miss and was decided in this run)" ;;
                esac
            else
                fail "$name: status 0 but no verdict line"
            fi ;;
        2)
            if [ -z "$figure" ]; then
                fail "$name: undecided, with no figure"
            elif [[ "$misses" == *" $name "* ]]; then
                echo "MISS $name: $figure (a listed miss)"
                missed=$((missed + 1))
            else
                fail "$name: undecided, and not a listed miss: $figure"
            fi ;;
        1)    fail "$name: a difference was found, see $dir/$name" ;;
        none) fail "$name: no status, see $dir/$name" ;;
        *)    fail "$name: the proof could not run (status $status), see $dir/$name" ;;
    esac
done < "$run_list"

for name in $misses; do
    grep -qx "$name" "$run_list" || fail "$name: a listed miss that was not run"
done

if [ $failed -ne 0 ]; then
    echo "mutant-proofs: a proof did not pass"
    exit 1
fi
if [ $missed -ne 0 ]; then
    echo "mutant-proofs: every other proof passed; $missed listed misses"
else
    echo "mutant-proofs: all proved"
fi
