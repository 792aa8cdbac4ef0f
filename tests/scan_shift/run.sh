#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build="$root/build/scan_shift"
target=${1:-all}
netlist=${2:-$root/build/gumi_wpc/scan_check.v}
report=${3:-$root/build/gumi_wpc/scan_chains.txt}
order="$(dirname "$report")/scan_order.txt"
chains=8
broken_chain=3
status=0

case "$target" in
  all|good|bad) ;;
  *)
    echo "FAIL scan_shift: unknown target $target (all, good or bad)"
    exit 1
    ;;
esac

# tools and files
for tool in iverilog vvp timeout python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL scan_shift: $tool not found"
    exit 1
  fi
done
if [ -z "${PDK_ROOT:-}" ]; then
  echo "FAIL scan_shift: PDK_ROOT not set"
  exit 1
fi
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
bench="$here/scan_shift_tb.sv"
models=("$root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$root/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v")
needed=("$bench" "$netlist" "$report" "${models[@]}" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v")
if [ "$target" != good ]; then
  needed+=("$here/break_chain.py" "$order")
fi
for file in "${needed[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FAIL scan_shift: $file missing"
    exit 1
  fi
done
mkdir -p "$build"

# chain lengths from the flow's chain report, where any line out of form fails the check
lengths=()
total=0
row=0
while IFS= read -r line; do
  read -r -a fields <<< "$line"
  if [ $row -eq 0 ]; then
    if [ "${fields[*]}" != "chain domain length first last" ]; then
      echo "FAIL scan_shift: unexpected header in $report: $line"
      exit 1
    fi
  elif [ ${#fields[@]} -eq 5 ] && [ "${fields[0]}" = $((row - 1)) ] && [[ "${fields[2]}" =~ ^[1-9][0-9]*$ ]]; then
    lengths+=("+length_${fields[0]}=${fields[2]}")
    total=$((total + fields[2]))
  else
    echo "FAIL scan_shift: unparsed line in $report: $line"
    exit 1
  fi
  row=$((row + 1))
done < "$report"
if [ ${#lengths[@]} -ne $chains ]; then
  echo "FAIL scan_shift: $report lists ${#lengths[@]} chains, $chains expected"
  exit 1
fi

# every scan flop of the netlist must sit in a reported chain
scan_flops=$(grep -cE '^\s*sky130_fd_sc_hd__sdf[a-z0-9_]+\s' "$netlist")
if [ "$scan_flops" -eq "$total" ]; then
  echo "PASS scan_shift: $scan_flops scan flops in the netlist, as many as the chain report holds"
else
  echo "FAIL scan_shift: $scan_flops scan flops in the netlist, $total in the chain report"
  status=1
fi

# and only the clock controllers keep flops without scan
plain=$(grep -E '^\s*sky130_fd_sc_hd__(df|edf|dlx|dlr)[a-z0-9_]*\s' "$netlist" | awk '{print $2}' | sed 's/^\\//')
outside=$(grep -Ev '^u_occ_(rd|wr)\.' <<< "$plain")
if [ -z "$outside" ]; then
  echo "PASS scan_shift: $(grep -c . <<< "$plain") flops without scan, all in the clock controllers"
else
  echo "FAIL scan_shift: $(grep -c . <<< "$outside") flops without scan outside the clock controllers, $(head -n 1 <<< "$outside") first"
  status=1
fi

# returns 0 on a pass, 1 on a reported failure, 2 when the bench could not run
check() {
  local name=$1
  local design=$2
  local log="$build/$name.log"
  if ! timeout 300 iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -o "$build/$name.vvp" -s scan_shift_tb \
      "$bench" "$design" "${models[@]}" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" > "$log" 2>&1; then
    grep -v 'declared here' "$log" | head -n 20
    return 2
  fi
  timeout 300 vvp -n "$build/$name.vvp" "${lengths[@]}" >> "$log" 2>&1
  local code=$?
  grep -h '^PASS\|^FAIL\|^SCAN' "$log" | sed "s/^/  $name: /"
  if [ $code -ne 0 ]; then
    echo "  $name: simulator exit $code"
    return 2
  fi
  if grep -q '^SCAN SHIFT CHECK PASS' "$log" && ! grep -q '^FAIL' "$log"; then
    return 0
  fi
  if grep -q '^SCAN SHIFT CHECK FAIL' "$log"; then
    return 1
  fi
  return 2
}

if [ "$target" != bad ]; then
  check good "$netlist"
  result=$?
  if [ $result -eq 0 ]; then
    echo "PASS scan_shift: every chain of $(basename "$netlist") shifts its pattern through"
  else
    echo "FAIL scan_shift: $(basename "$netlist") (see $build/good.log)"
    status=1
  fi
fi

# one chain cut in the middle must fail on that chain alone
if [ "$target" != good ]; then
  broken="$build/broken_chain.v"
  if ! python3 "$here/break_chain.py" --netlist "$netlist" --order "$order" --chain $broken_chain \
      --output "$broken" > "$build/broken_chain.txt" 2>&1; then
    cat "$build/broken_chain.txt"
    echo "FAIL scan_shift: broken netlist not made"
    status=1
  else
    sed 's/^/  /' "$build/broken_chain.txt"
    check broken_chain "$broken"
    result=$?
    failed=$(grep -c '^FAIL scan_shift: chain' "$build/broken_chain.log")
    if [ $result -eq 1 ] && [ "$failed" -eq 1 ] && grep -q "^FAIL scan_shift: chain $broken_chain," "$build/broken_chain.log"; then
      echo "PASS scan_shift: broken chain $broken_chain rejected, the others pass"
    elif [ $result -eq 0 ]; then
      echo "FAIL scan_shift: broken chain $broken_chain passed the check"
      status=1
    elif [ $result -eq 1 ]; then
      echo "FAIL scan_shift: broken chain $broken_chain not reported alone (see $build/broken_chain.log)"
      status=1
    else
      echo "FAIL scan_shift: broken netlist could not be checked (see $build/broken_chain.log)"
      status=1
    fi
  fi
fi

if [ $status -eq 0 ]; then
  echo "SCAN SHIFT CHECK PASS"
else
  echo "SCAN SHIFT CHECK FAIL"
fi
exit $status
