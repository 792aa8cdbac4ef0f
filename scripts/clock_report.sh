#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

mode=${1:-good}
source_database=${2:-${CLOCK_DB:-build/gumi_wpc/cts.odb}}
report_dir=${REPORT_DIR:-build/clock_report}/$mode
session_limit=${SESSION_TIMEOUT:-900}
parallel=4
corners="ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95"
delayed_macro=u_bank_2.u_peak_sram.u_macro
export BUILD_DIR=${BUILD_DIR:-build/gumi_wpc}
export TERM=${TERM:-dumb}

if [[ $mode != good && $mode != bad ]]; then
    echo "usage: $0 [good|bad] [database]" >&2
    exit 2
fi
if [[ ! -r $source_database ]] || ! command -v openroad > /dev/null; then
    echo "clock_report: cannot run (database $source_database or openroad missing)"
    echo "CLOCK REPORT FAIL"
    exit 1
fi
# extracted parasitics, one file a corner, when a prefix is given (PREFIX_CORNER.spef)
spef_prefix=${SPEF_PREFIX:-}
if [[ -n $spef_prefix ]]; then
    for corner in $corners; do
        if [[ ! -r ${spef_prefix}_$corner.spef ]]; then
            echo "clock_report: cannot run (no parasitics ${spef_prefix}_$corner.spef)"
            echo "CLOCK REPORT FAIL"
            exit 1
        fi
    done
fi
rm -rf "$report_dir"
mkdir -p "$report_dir/logs"
start=$(date +%s)

# stable copy, since the flow rewrites its stage databases
database=$report_dir/clock.odb
cp "$source_database" "$database"

# bad input: four delay cells between the leaf and one macro's clk1
if [[ $mode == bad ]]; then
    cat > "$report_dir/delay_clk1.tcl" << EOF
read_db $database
set block [ord::get_db_block]
set macro [\$block findInst $delayed_macro]
set clk1 [\$macro findITerm clk1]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_1]
set box [\$clk1 getBBox]
set net [\$clk1 getNet]
\$clk1 disconnect
for {set i 0} {\$i < 4} {incr i} {
    set cell [odb::dbInst_create \$block \$master delayed_clk1_\$i]
    set next [odb::dbNet_create \$block delayed_clk1_\$i]
    [\$cell findITerm A] connect \$net
    [\$cell findITerm X] connect \$next
    \$cell setLocation [\$box xMin] [\$box yMin]
    \$cell setPlacementStatus PLACED
    set net \$next
}
\$clk1 connect \$net
write_db $database
EOF
    if ! timeout "$session_limit" openroad -no_init -exit "$report_dir/delay_clk1.tcl" > "$report_dir/logs/delay_clk1.log" 2>&1; then
        tail -n 20 "$report_dir/logs/delay_clk1.log"
        echo "clock_report: could not build the bad database"
        exit 1
    fi
fi

# sessions: one mode and corner each, at most four at once
run_session() {
    local name=$1 script=$2 mode=$3 corner=$4
    if [[ -n $spef_prefix ]]; then export SPEF=${spef_prefix}_$corner.spef; fi
    MODE=$mode CORNER=$corner CLOCK_DB=$database REPORT_DIR=$report_dir \
        timeout "$session_limit" openroad -no_init -exit "$script" > "$report_dir/logs/$name.log" 2>&1
    echo $? > "$report_dir/logs/$name.rc"
}

sessions=()
for session_mode in func shift capture; do
    for corner in $corners; do sessions+=("clock_${session_mode}_$corner scripts/clock_report.tcl $session_mode $corner"); done
done
for corner in $corners; do sessions+=("bank_func_$corner scripts/check_bank_clock.tcl func $corner"); done

for session in "${sessions[@]}"; do
    while (( $(jobs -rp | wc -l) >= parallel )); do wait -n; done
    run_session $session &
done
wait

# collect: a session counts only with its rc, its result lines and no error
clock_failed=0
bank_failed=0
errors=0
clock_lines=""
bank_lines=""
for session in "${sessions[@]}"; do
    read -r name script session_mode corner <<< "$session"
    log=$report_dir/logs/$name.log
    rc=$(cat "$report_dir/logs/$name.rc" 2>/dev/null || echo missing)
    results=$(grep -E '^(PASS|FAIL) ' "$log")
    if [[ $name == clock_* ]]; then
        pattern="^(PASS|FAIL) clock_report: $session_mode $corner (clk_rd_occ|clk_wr_occ|clk_reg_core) insertion [0-9.]+ ns \(limit [0-9.]+\) skew [0-9.]+ ns \(limit [0-9.]+\), [0-9]+ sinks$"
        expected=3
        lines=$(grep -E '^(PASS|FAIL) |^    ' "$log")
    else
        pattern="^(PASS|FAIL) bank_clock: func $corner u_bank_[0-3] u_(shift|peak)_sram clk1 [0-9.]+ ns, [0-9]+ capture flops [0-9.]+ to [0-9.]+ ns, offset [-+][0-9.]+ to [-+][0-9.]+ ns \(limit -[0-9.]+ to \+[0-9.]+\)$"
        expected=8
        lines=$(grep -E '^(PASS|FAIL) |^    |^BANK CLOCK CHECK' "$log")
    fi
    if [[ -n $lines ]]; then
        if [[ $name == clock_* ]]; then clock_lines+=$lines$'\n'; else bank_lines+=$lines$'\n'; fi
    fi
    parsed=$(grep -cE "$pattern" <<< "$results")
    failures=$(grep -c '^FAIL' <<< "$results")
    problem=""
    if [[ $rc != 0 && $rc != 1 ]]; then
        problem="exit status $rc"
    elif grep -qE '^\[ERROR|^Error' "$log"; then
        problem="tool error: $(grep -m1 -E '^\[ERROR|^Error' "$log")"
    elif [[ -n $results && $parsed -ne $(grep -c . <<< "$results") ]]; then
        problem="unparsed result line: $(grep -vE "$pattern" <<< "$results" | head -n 1)"
    elif (( parsed != expected )); then
        problem="$parsed of $expected result lines"
    elif [[ $rc == 1 && $failures == 0 ]] || [[ $rc == 0 && $failures != 0 ]]; then
        problem="exit status $rc disagrees with $failures failures"
    fi
    if [[ -n $problem ]]; then
        echo "ERROR $name: $problem, log $log"
        errors=1
    fi
    if (( failures || ${#problem} )); then
        if [[ $name == clock_* ]]; then clock_failed=1; else bank_failed=1; fi
    fi
done

# tables
printf '%s' "$clock_lines"
printf '%s' "$bank_lines"
cat "$report_dir"/clock_report_*.tsv 2>/dev/null | awk 'NR == 1 || $1 != "mode"' > "$report_dir/clock_report.tsv"
cat "$report_dir"/bank_clock_*.tsv 2>/dev/null | awk 'NR == 1 || $1 != "mode"' > "$report_dir/bank_clock.tsv"
echo "clock_report: $source_database ($mode), $(( $(date +%s) - start )) s, tables in $report_dir"

clock_verdict=$([[ $clock_failed == 0 ]] && echo PASS || echo FAIL)
bank_verdict=$([[ $bank_failed == 0 ]] && echo PASS || echo FAIL)

if [[ $mode == good ]]; then
    echo "BANK CLOCK CHECK $bank_verdict"
    echo "CLOCK REPORT $clock_verdict"
    [[ $clock_verdict == PASS && $bank_verdict == PASS ]]
    exit $?
fi

# bad input: both checks must fail on a measurement that names the delayed macro
named_by_clock=$(grep -cE "^    latest .* $delayed_macro/clk1$" <<< "$clock_lines")
named_by_bank=$(grep -cE "^FAIL bank_clock: func \S+ ${delayed_macro%%.*} u_peak_sram " <<< "$bank_lines")
echo "bad input: delayed $delayed_macro/clk1, named by $named_by_clock clock report failures and $named_by_bank bank check failures"
if [[ $errors == 0 && $clock_verdict == FAIL && $bank_verdict == FAIL && $named_by_clock -gt 0 && $named_by_bank == 3 ]]; then
    echo "CLOCK REPORT BAD INPUT DETECTED: PASS"
    exit 0
fi
echo "CLOCK REPORT BAD INPUT DETECTED: FAIL"
exit 1
