#!/usr/bin/env bash
# Leakage recovery by Vt swap on the closed database, in rounds of fresh
# sessions, one mode and one corner each
set -euo pipefail
build=$FLOW_BUILD
work=$build/leakage
start=${LEAKAGE_START:-12_final}
export LEAKAGE_START=$start SPEF=${SPEF-$build/11_eco.spef}
jobs=${LEAKAGE_JOBS:-1}
alphas=(${LEAKAGE_ALPHAS:-1.0 0.6 0.35 0.2})
last_round=$((${#alphas[@]} + 3))
sessions="func_SS shift_SS func_TT shift_TT func_FF shift_FF"

rm -rf "$work"
mkdir -p "$work"
touch "$work/accepted.txt" "$work/banned.txt"

run_session() {
    local round=$1 label=$2 propose=$3 alpha=$4
    if env MODE=${label%_*} CORNER=${label#*_} ROUND=$round PROPOSE=$propose ALPHA=$alpha \
        openroad -threads 1 -no_splash -exit "$PROJECT_ROOT/flow/leakage_round.tcl" \
        > "$work/round_$round/$label.log" 2>&1; then
        echo 0 > "$work/round_$round/$label.status"
    else
        echo 1 > "$work/round_$round/$label.status"
    fi
}

round=0
while :; do
    dir=$work/round_$round
    mkdir -p "$dir"
    touch "$dir/candidates.txt"
    propose=0
    alpha=0
    if [ "$round" -lt "${#alphas[@]}" ]; then
        propose=1
        alpha=${alphas[$round]}
    fi
    echo "round $round: $(wc -l < "$work/accepted.txt") accepted, $(wc -l < "$dir/candidates.txt") candidates"

    # Sessions, at most $jobs at once
    for label in $sessions; do
        while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
            wait -n
        done
        if [ "$label" = func_SS ]; then
            run_session $round $label $propose $alpha &
        else
            run_session $round $label 0 0 &
        fi
    done
    wait
    for label in $sessions; do
        if [ "$(cat "$dir/$label.status")" != 0 ] || [ ! -s "$dir/$label.summary" ]; then
            tail -20 "$dir/$label.log"
            echo "leakage: round $round $label failed ($dir/$label.log)"
            exit 1
        fi
        cat "$dir/$label.summary"
    done

    # Swaps that stand: the accepted ones with this round's candidates over
    # them, less the rejects, which fall back one step or to the closed cell
    cat "$dir"/*.rejects | sort -u > "$dir/rejects.txt"
    awk 'FILENAME == ARGV[1] { accepted[$1] = $2; next }
         FILENAME == ARGV[2] { candidate[$1] = $2; next }
         { rejected[$1 " " $2] = 1 }
         END {
           for (name in candidate) {
             if (!((name " " candidate[name]) in rejected)) accepted[name] = candidate[name]
           }
           for (name in accepted) {
             if (!((name " " accepted[name]) in rejected)) print name, accepted[name]
           }
         }' "$work/accepted.txt" "$dir/candidates.txt" "$dir/rejects.txt" | sort > "$work/accepted.new"
    mv "$work/accepted.new" "$work/accepted.txt"
    cat "$work/banned.txt" "$dir/rejects.txt" | sort -u > "$work/banned.new"
    mv "$work/banned.new" "$work/banned.txt"

    misses=$(cat "$dir"/*.summary | awk '{ n += $12 + $14 + $16 } END { print n + 0 }')
    unexplained=$(cat "$dir"/*.summary | awk '{ n += $20 } END { print n + 0 }')
    rejects=$(wc -l < "$dir/rejects.txt")
    next=$work/round_$((round + 1))
    mkdir -p "$next"
    touch "$dir/proposals.txt"
    awk 'FILENAME == ARGV[1] { rejected[$1] = 1; next }
         FILENAME == ARGV[2] { banned[$1 " " $2] = 1; next }
         FILENAME == ARGV[3] { accepted[$1] = $2; next }
         !($1 in rejected) && !(($1 " " $2) in banned) && accepted[$1] != $2 { print }' \
        "$dir/rejects.txt" "$work/banned.txt" "$work/accepted.txt" "$dir/proposals.txt" > "$next/candidates.txt"
    echo "round $round: $misses misses, $rejects rejects, $unexplained unexplained, $(wc -l < "$next/candidates.txt") proposals"

    if [ "$misses" -eq 0 ] && [ ! -s "$next/candidates.txt" ]; then
        echo "leakage: round $round is clean with $(wc -l < "$work/accepted.txt") swaps"
        echo $round > "$work/final_round.txt"
        rm -rf "$next"
        break
    fi
    if [ "$unexplained" -gt 0 ] && [ "$rejects" -eq 0 ]; then
        echo "leakage: round $round has misses that no swap explains"
        exit 1
    fi
    round=$((round + 1))
    if [ "$round" -gt "$last_round" ]; then
        echo "leakage: no clean round by round $last_round"
        exit 1
    fi
done
