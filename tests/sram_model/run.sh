#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build="$root/build/sram_model"
bench="$here/sram_model_tb.sv"
large="$root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"
small="$root/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"
small_bad="$here/bad/sky130_sram_1kbyte_1rw1r_32x256_8.v"
status=0

for tool in iverilog vvp verilator timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL sram model: $tool not found"
    exit 1
  fi
done
for file in "$bench" "$large" "$small" "$small_bad"; do
  if [ ! -f "$file" ]; then
    echo "FAIL sram model: $file missing"
    exit 1
  fi
done
mkdir -p "$build"

# returns 0 on a pass, 1 on a reported failure, 2 when the bench could not run
run_bench() {
  local name=$1
  local simulator=$2
  local model=$3
  local log="$build/$name.log"
  rm -rf "$build/$name" "$log"
  if [ "$simulator" = icarus ]; then
    if ! iverilog -g2012 -o "$build/$name.vvp" -s sram_model_tb "$bench" "$large" "$model" > "$log" 2>&1; then
      return 2
    fi
    timeout 60 vvp -n "$build/$name.vvp" +four_state >> "$log" 2>&1
  else
    if ! timeout 300 verilator --binary --timing -Wno-fatal -j 1 --top-module sram_model_tb -Mdir "$build/$name" -o sim \
        "$bench" "$large" "$model" > "$log" 2>&1; then
      return 2
    fi
    timeout 60 "$build/$name/sim" >> "$log" 2>&1
  fi
  if grep -q '^SRAM MODEL PASS' "$log" && ! grep -q '^FAIL' "$log"; then
    return 0
  fi
  if grep -q '^SRAM MODEL FAIL' "$log"; then
    return 1
  fi
  return 2
}

for simulator in icarus verilator; do
  run_bench "good_$simulator" "$simulator" "$small"
  result=$?
  grep -h '^PASS\|^FAIL\|^SRAM' "$build/good_$simulator.log" | sed "s/^/  $simulator good: /"
  if [ $result -eq 0 ]; then
    echo "PASS sram model: models pass under $simulator"
  else
    echo "FAIL sram model: models under $simulator (see $build/good_$simulator.log)"
    status=1
  fi

  run_bench "bad_$simulator" "$simulator" "$small_bad"
  result=$?
  grep -h '^PASS\|^FAIL\|^SRAM' "$build/bad_$simulator.log" | sed "s/^/  $simulator bad: /"
  # the ideal memory must fail both the hold and the same-edge check
  if [ $result -eq 1 ] \
      && grep -q '^FAIL sram model: read data x 1.1 ns after' "$build/bad_$simulator.log" \
      && grep -q '^FAIL sram model: same-edge read of the written word' "$build/bad_$simulator.log"; then
    echo "PASS sram model: ideal memory rejected under $simulator"
  else
    echo "FAIL sram model: ideal memory not rejected under $simulator (see $build/bad_$simulator.log)"
    status=1
  fi
done

exit $status
