#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build="$root/build/reset_x"
target=${1:-all}
status=0

case "$target" in
  all|good|bad) ;;
  *)
    echo "FAIL reset_x: unknown target $target (all, good or bad)"
    exit 1
    ;;
esac

# tools and files
for tool in iverilog vvp timeout python3 sed; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL reset_x: $tool not found"
    exit 1
  fi
done
# the locator copy below is made for icarus 13, whose older releases reject its constant functions
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -n 1)
if [ -z "$version" ] || [ "$version" -lt 13 ]; then
  echo "FAIL reset_x: Icarus Verilog 13 or later needed, found '$(iverilog -V 2>&1 | head -n 1)'"
  exit 1
fi
if [ -z "${PDK_ROOT:-}" ]; then
  echo "FAIL reset_x: PDK_ROOT not set"
  exit 1
fi
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
bench="$here/reset_x_tb.sv"
locator_edit="$here/locator_icarus.sed"
models=("$root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$root/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v")
for file in "$bench" "$locator_edit" "$root/design.json" "${models[@]}" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
  if [ ! -f "$file" ]; then
    echo "FAIL reset_x: $file missing"
    exit 1
  fi
done
if ! listed=$(cd "$root" && python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'); then
  echo "FAIL reset_x: no file list in design.json"
  exit 1
fi
sources=()
while IFS= read -r file; do
  if [ ! -f "$root/$file" ]; then
    echo "FAIL reset_x: $root/$file missing"
    exit 1
  fi
  sources+=("$root/$file")
done <<< "$listed"
mkdir -p "$build"

# copies that stand in for their originals, the icarus copy of the locator always among them
replace="$build/replace"
fresh_copies() {
  rm -rf "$replace"
  mkdir -p "$replace"
  sed -f "$locator_edit" "$root/rtl/wpc_locator.sv" > "$replace/wpc_locator.sv"
}

substitute() {
  local file
  for file in "${sources[@]}"; do
    if [ -f "$replace/$(basename "$file")" ]; then
      echo "$replace/$(basename "$file")"
    else
      echo "$file"
    fi
  done
}

fresh_copies
echo "  locator: $(diff "$root/rtl/wpc_locator.sv" "$replace/wpc_locator.sv" | grep -c '^>') lines rewritten for icarus"

# returns 0 on a pass, 1 on a reported failure, 2 when the bench could not run
check() {
  local name=$1
  local log="$build/$name.log"
  local design=()
  mapfile -t design < <(substitute)
  if ! timeout 120 iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -o "$build/$name.vvp" -s reset_x_tb \
      "$bench" "${design[@]}" "${models[@]}" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" > "$log" 2>&1; then
    grep -v 'sorry: constant selects' "$log" | head -n 20
    return 2
  fi
  timeout 120 vvp -n "$build/$name.vvp" >> "$log" 2>&1
  local code=$?
  grep -h '^PASS\|^FAIL\|^RESET' "$log" | sed "s/^/  $name: /"
  if [ $code -ne 0 ]; then
    echo "  $name: simulator exit $code"
    return 2
  fi
  if grep -q '^RESET X CHECK PASS' "$log" && ! grep -q '^FAIL' "$log"; then
    return 0
  fi
  if grep -q '^RESET X CHECK FAIL' "$log"; then
    return 1
  fi
  return 2
}

# a copy of one file without one line that opens a reset branch, matched exactly once
remove_reset() {
  local file=$1
  local line=$2
  fresh_copies
  sed "/if (!rst_n) begin/{n;/^\s*$line$/d}" "$root/rtl/$file" > "$replace/$file"
  [ $(($(wc -l < "$root/rtl/$file") - $(wc -l < "$replace/$file"))) -eq 1 ]
}

if [ "$target" != bad ]; then
  fresh_copies
  check good
  result=$?
  if [ $result -eq 0 ]; then
    echo "PASS reset_x: no control output or control register unknown after reset"
  else
    echo "FAIL reset_x: RTL (see $build/good.log)"
    status=1
  fi
fi

# each variant must fail, and on its own register
if [ "$target" != good ]; then
  variants=(
    "regs_ack_unreset|wpc_regs.sv|reg_ack <= 1'b0;|^FAIL reset_x: reg_ack, stat_busy, stat_done, stat_error x"
    "sequencer_state_unreset|wpc_sequencer.sv|state <= IDLE;|^FAIL reset_x: sequencer state xxx"
  )
  for variant in "${variants[@]}"; do
    IFS='|' read -r name file line expected <<< "$variant"
    if ! remove_reset "$file" "$line"; then
      echo "FAIL reset_x: $name not made, '$line' is not the first line of a reset branch in $file"
      status=1
      continue
    fi
    check "$name"
    result=$?
    if [ $result -eq 1 ] && grep -q "$expected" "$build/$name.log"; then
      echo "PASS reset_x: $name rejected, as it must be"
    elif [ $result -eq 0 ]; then
      echo "FAIL reset_x: $name passed the check"
      status=1
    elif [ $result -eq 1 ]; then
      echo "FAIL reset_x: $name failed without the expected report (see $build/$name.log)"
      status=1
    else
      echo "FAIL reset_x: $name could not be checked (see $build/$name.log)"
      status=1
    fi
  done
fi

if [ $status -eq 0 ]; then
  echo "RESET X CHECK PASS"
else
  echo "RESET X CHECK FAIL"
fi
exit $status
