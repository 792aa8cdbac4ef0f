#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build="$root/build/occ"
target=${1:-all}
status=0

case "$target" in
  all|good|bad) ;;
  *)
    echo "FAIL occ: unknown target $target (all, good or bad)"
    exit 1
    ;;
esac

# tools and files
for tool in iverilog vvp timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL occ: $tool not found"
    exit 1
  fi
done
if [ -z "${PDK_ROOT:-}" ]; then
  echo "FAIL occ: PDK_ROOT not set"
  exit 1
fi
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
bench="$here/occ_tb.sv"
common=("$root/rtl/wpc_sync.sv" "$root/rtl/wpc_clock_mux.sv" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v")
bad_variants=("$here/bad/wpc_occ_open_in_shift.sv" "$here/bad/wpc_occ_three_cycles.sv")
for file in "$bench" "$root/rtl/wpc_occ.sv" "${common[@]}" "${bad_variants[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FAIL occ: $file missing"
    exit 1
  fi
done
mkdir -p "$build"

# clk_rd and clk_wr phase offsets, one run each
offsets=("0.0 3.3" "4.1 0.0")

# returns 0 when every run passes, 1 on a reported failure, 2 when the bench could not run
check() {
  local name=$1
  local controller=$2
  local result=0
  local run=0
  if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -o "$build/$name.vvp" -s occ_tb \
      "$bench" "$controller" "${common[@]}" > "$build/$name.compile.log" 2>&1; then
    cat "$build/$name.compile.log"
    return 2
  fi
  for pair in "${offsets[@]}"; do
    run=$((run + 1))
    read -r rd_offset wr_offset <<< "$pair"
    local log="$build/$name.run$run.log"
    timeout 120 vvp -n "$build/$name.vvp" "+rd_offset_ns=$rd_offset" "+wr_offset_ns=$wr_offset" > "$log" 2>&1
    local code=$?
    grep -h '^occ:\|^PASS\|^FAIL\|^OCC' "$log" | sed "s/^/  $name run $run: /"
    if [ $code -ne 0 ]; then
      echo "  $name run $run: simulator exit $code"
      return 2
    fi
    if grep -q '^OCC CHECK PASS' "$log" && ! grep -q '^FAIL' "$log"; then
      continue
    fi
    if grep -q '^OCC CHECK FAIL' "$log"; then
      result=1
    else
      return 2
    fi
  done
  return $result
}

if [ "$target" != bad ]; then
  check good "$root/rtl/wpc_occ.sv"
  result=$?
  if [ $result -eq 0 ]; then
    echo "PASS occ: wpc_occ passes at both phase offsets"
  else
    echo "FAIL occ: wpc_occ (see $build/good.run*.log)"
    status=1
  fi
fi

if [ "$target" != good ]; then
  for variant in "${bad_variants[@]}"; do
    name=$(basename "$variant" .sv)
    check "$name" "$variant"
    result=$?
    if [ $result -eq 1 ]; then
      echo "PASS occ: $name rejected, as it must be"
    elif [ $result -eq 0 ]; then
      echo "FAIL occ: $name passed the check"
      status=1
    else
      echo "FAIL occ: $name could not be checked (see $build/$name.*.log)"
      status=1
    fi
  done
fi

if [ $status -eq 0 ]; then
  echo "OCC PULSE CHECK PASS"
else
  echo "OCC PULSE CHECK FAIL"
fi
exit $status
