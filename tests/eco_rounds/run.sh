#!/usr/bin/env bash
# the ECO stage's choice of database, on stand-in rounds with given verdicts; the bad target
# runs the same cases on a copy that keeps round 1 whatever its verdict, which must fail
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build="$root/build/eco_rounds"
target=${1:-all}
status=0

rm -rf "$build"
mkdir -p "$build/reports"

# stand-ins: a round logs its input, the progress script prints the next verdict of the list
cat > "$build/round.sh" <<'STUB'
#!/usr/bin/env bash
echo "$*" >> "$ECO_TEST_LOG"
STUB
cat > "$build/progress.sh" <<'STUB'
#!/usr/bin/env bash
verdict=$(sed -n "${2}p" "$ECO_TEST_VERDICTS")
[ "$verdict" = "none" ] || echo "eco round $2: $verdict"
STUB
chmod +x "$build/round.sh" "$build/progress.sh"

# rounds, verdicts, expected database or "fails", expected round inputs
cases=(
    "1|no progress|final|ROUND=1 INPUT=final"
    "1|progress|eco_1|ROUND=1 INPUT=final"
    "1|clean|eco_1|ROUND=1 INPUT=final"
    "2|no progress|final|ROUND=1 INPUT=final"
    "2|progress,no progress|eco_1|ROUND=1 INPUT=final;ROUND=2 INPUT=eco_1"
    "2|progress,progress|eco_2|ROUND=1 INPUT=final;ROUND=2 INPUT=eco_1"
    "3|progress,clean|eco_2|ROUND=1 INPUT=final;ROUND=2 INPUT=eco_1"
    "1|none|fails|ROUND=1 INPUT=final"
)

run_cases() {
    local script=$1
    local failures=0
    for entry in "${cases[@]}"; do
        IFS='|' read -r rounds verdicts expected inputs <<< "$entry"
        tr ',' '\n' <<< "$verdicts" > "$build/verdicts.txt"
        rm -f "$build/rounds.log"
        got=$(ECO_ROUND_COMMAND="$build/round.sh" ECO_PROGRESS_COMMAND="$build/progress.sh" \
            ECO_TEST_LOG="$build/rounds.log" ECO_TEST_VERDICTS="$build/verdicts.txt" \
            bash "$script" "$rounds" "$build/reports" 2> "$build/stderr.txt") || got=fails
        logged=$(paste -sd';' "$build/rounds.log" 2> /dev/null)
        if [ "$got" != "$expected" ] || [ "$logged" != "$inputs" ]; then
            echo "  $rounds round(s), verdicts $verdicts: got $got after $logged, expected $expected after $inputs"
            failures=$((failures + 1))
        fi
    done
    return $failures
}

if [ "$target" = all ] || [ "$target" = good ]; then
    if run_cases "$root/flow/eco_rounds.sh"; then
        echo "PASS eco rounds: ${#cases[@]} verdict sequences keep the expected database"
    else
        echo "FAIL eco rounds: flow/eco_rounds.sh keeps the wrong database"
        status=1
    fi
fi

if [ "$target" = all ] || [ "$target" = bad ]; then
    sed 's/^kept=final$/kept=eco_1/' "$root/flow/eco_rounds.sh" > "$build/eco_rounds_bad.sh"
    if cmp -s "$root/flow/eco_rounds.sh" "$build/eco_rounds_bad.sh"; then
        echo "FAIL eco rounds: the bad copy was not made"
        status=1
    elif run_cases "$build/eco_rounds_bad.sh" > "$build/bad.txt"; then
        echo "FAIL eco rounds: a copy that keeps round 1 after no progress passed"
        status=1
    else
        echo "PASS eco rounds: a copy that keeps round 1 after no progress rejected, as it must be"
    fi
fi

[ $status = 0 ] && echo "ECO ROUNDS PASS" || echo "ECO ROUNDS FAIL"
exit $status
