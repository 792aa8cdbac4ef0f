#!/usr/bin/env bash
# ECO rounds: each starts from the last round that made progress, and the rounds stop at
# the first that makes none. Prints the database to continue from: final when no round
# made progress, else the last round that did (or came out clean).
# ECO_ROUND_COMMAND and ECO_PROGRESS_COMMAND stand in for make and the progress script in tests.
set -u
rounds=$1
reports=$2
round_command=${ECO_ROUND_COMMAND:-make --no-print-directory eco_round}
progress_command=${ECO_PROGRESS_COMMAND:-tclsh flow/eco_progress.tcl}

rm -f "$reports/eco_rounds.txt"
kept=final
input=final
for round in $(seq 1 "$rounds"); do
    start=$(date +%s)
    $round_command ROUND=$round INPUT=$input >&2 || exit 1

    verdict=$($progress_command "$reports" "$round" "$input" $(( $(date +%s) - start )) | sed -n "s/^eco round $round: //p")
    case "$verdict" in
        progress) kept=eco_$round ;;
        clean) kept=eco_$round; break ;;
        "no progress") break ;;
        *) echo "eco rounds: round $round gave no verdict" >&2; exit 1 ;;
    esac
    input=eco_$round
done
echo "$kept"
