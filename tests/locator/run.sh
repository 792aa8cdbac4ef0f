#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build="$root/build/locator"
cases="$root/tests/cases"
bench="$here/locator_tb.sv"
design="$root/rtl/wpc_locator.sv"
target=${1:-all}
status=0

case "$target" in
  all|good|bad) ;;
  *)
    echo "FAIL locator: unknown target $target (all, good or bad)"
    exit 1
    ;;
esac

# the cases exist for 3, 7 and 8, other values get the random stream only
shift $(($# > 0 ? 1 : 0))
values=("$@")
if [ ${#values[@]} -eq 0 ]; then
  values=(3 7 8)
fi
for subphases in "${values[@]}"; do
  if [[ ! "$subphases" =~ ^[2-8]$ ]]; then
    echo "FAIL locator: SUBPHASES $subphases out of range (2 to 8)"
    exit 1
  fi
done

# tools and files
for tool in verilator timeout make python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL locator: $tool not found"
    exit 1
  fi
done
generator="$here/random_case.py"
for file in "$bench" "$design" "$generator" "$root/model/wpc_model.py" "$root/model/gen_cases.py"; do
  if [ ! -f "$file" ]; then
    echo "FAIL locator: $file missing"
    exit 1
  fi
done
for subphases in 3 7 8; do
  for name in samples crossings; do
    if [ ! -s "$cases/locate_s$subphases/$name.hex" ]; then
      echo "FAIL locator: $cases/locate_s$subphases/$name.hex missing"
      exit 1
    fi
  done
done
mkdir -p "$build"

# returns 0 on success, 1 when verilator fails
compile() {
  local subphases=$1
  local log="$build/s$subphases.compile.log"
  rm -rf "$build/s$subphases"
  if ! timeout 600 verilator --binary --timing -j 4 -Wall -Wno-fatal --top-module locator_tb \
      -GSUBPHASES="$subphases" -Mdir "$build/s$subphases" -o sim "$bench" "$design" > "$log" 2>&1; then
    tail -n 20 "$log"
    return 1
  fi
  return 0
}

# returns 0 on a pass, 1 on a reported failure, 2 when the bench could not run
check() {
  local name=$1
  local subphases=$2
  local samples=$3
  local crossings=$4
  local log="$build/$name.log"
  timeout 120 "$build/s$subphases/sim" "+samples=$samples" "+crossings=$crossings" > "$log" 2>&1
  local code=$?
  grep -h '^locator\|^FAIL\|^LOCATOR' "$log" | head -n 14 | sed "s/^/  $name: /"
  if [ $code -ne 0 ]; then
    echo "  $name: simulator exit $code"
    return 2
  fi
  if grep -q '^LOCATOR PASS' "$log" && ! grep -q '^FAIL' "$log"; then
    return 0
  fi
  if grep -q '^LOCATOR FAIL' "$log" && grep -q '^locator: SUBPHASES' "$log"; then
    return 1
  fi
  return 2
}

if [ "$target" = bad ]; then
  values=(7)
elif [ "$target" = all ] && [[ ! " ${values[*]} " =~ " 7 " ]]; then
  values+=(7)
fi
compiled=()
for subphases in "${values[@]}"; do
  if compile "$subphases"; then
    compiled+=("$subphases")
  else
    echo "FAIL locator: compile at SUBPHASES $subphases (see $build/s$subphases.compile.log)"
    status=1
  fi
done

# model comparison
if [ "$target" != bad ]; then
  for subphases in "${values[@]}"; do
    if [[ ! " ${compiled[*]} " =~ " $subphases " ]]; then
      continue
    fi

    folder="$cases/locate_s$subphases"
    if [ -d "$folder" ]; then
      check "s$subphases" "$subphases" "$folder/samples.hex" "$folder/crossings.hex"
      result=$?
      if [ $result -eq 0 ]; then
        echo "PASS locator: SUBPHASES $subphases matches the model on locate_s$subphases"
      else
        echo "FAIL locator: SUBPHASES $subphases on locate_s$subphases (see $build/s$subphases.log)"
        status=1
      fi
    fi

    folder="$build/random_s$subphases"
    if ! PYTHONDONTWRITEBYTECODE=1 python3 "$generator" --subphases "$subphases" --seed "$subphases" \
        --out "$folder" > "$build/random_s$subphases.generate.log" 2>&1; then
      cat "$build/random_s$subphases.generate.log"
      echo "FAIL locator: random stream for SUBPHASES $subphases not generated"
      status=1
      continue
    fi
    check "random_s$subphases" "$subphases" "$folder/samples.hex" "$folder/crossings.hex"
    result=$?
    if [ $result -eq 0 ]; then
      echo "PASS locator: SUBPHASES $subphases matches the model on the random stream"
    else
      echo "FAIL locator: SUBPHASES $subphases on the random stream (see $build/random_s$subphases.log)"
      status=1
    fi
  done
fi

# bad inputs
if [ "$target" != good ] && [[ " ${compiled[*]} " =~ " 7 " ]]; then
  samples="$cases/locate_s7/samples.hex"

  check bad_s8 7 "$samples" "$cases/locate_s8/crossings.hex"
  result=$?
  if [ $result -eq 1 ]; then
    echo "PASS locator: SUBPHASES 7 rejected against the SUBPHASES 8 expectations, as it must be"
  else
    echo "FAIL locator: SUBPHASES 7 not rejected against the SUBPHASES 8 expectations (see $build/bad_s8.log)"
    status=1
  fi

  # flip the lowest position bit of the first found first crossing from word 100 on
  corrupted="$build/corrupted_s7.hex"
  : > "$corrupted"
  line_number=0
  flipped=0
  while read -r line; do
    value=$((16#$line))
    for lane in 0 1 2 3; do
      if [ $flipped -eq 0 ] && [ $line_number -ge 100 ] && [ $(((value >> (16 * lane + 7)) & 1)) -eq 1 ]; then
        value=$((value ^ (1 << (16 * lane))))
        flipped=1
        echo "  bad_bit: word $line_number lane $lane first position bit 0 flipped"
      fi
    done
    printf '%016x\n' "$value" >> "$corrupted"
    line_number=$((line_number + 1))
  done < "$cases/locate_s7/crossings.hex"

  check bad_bit 7 "$samples" "$corrupted"
  result=$?
  if [ $flipped -eq 1 ] && [ $result -eq 1 ] && grep -q ' 1 mismatches$' "$build/bad_bit.log"; then
    echo "PASS locator: one flipped position bit rejected, as it must be"
  else
    echo "FAIL locator: one flipped position bit not rejected (see $build/bad_bit.log)"
    status=1
  fi
elif [ "$target" != good ]; then
  echo "FAIL locator: bad inputs not run"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "LOCATOR CHECK PASS"
else
  echo "LOCATOR CHECK FAIL"
fi
exit $status
