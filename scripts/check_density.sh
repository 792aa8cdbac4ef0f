#!/usr/bin/env bash
# the kit's clear-area density deck on a GDS: each metal's area outside its shapes, over the die,
# at least 0.40 (met5 0.24); the deck writes one item per layer that falls short
set -u

gds=$1
out=$2
deck=${PDK_ROOT:-}/sky130A/libs.tech/klayout/drc/met_min_ca_density.lydrc

for file in "$gds" "$deck"; do
  if [ ! -f "$file" ]; then
    echo "FAIL density: $file missing"
    exit 1
  fi
done
if ! command -v klayout > /dev/null; then
  echo "FAIL density: klayout not found"
  exit 1
fi

# klayout reads the report path from its own folder, so it is made absolute
mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -f "$out/density.lyrdb" "$out/density.log"
if ! timeout 1800 klayout -b -r "$deck" -rd input="$gds" -rd top_cell=gumi_wpc -rd report="$out/density.lyrdb" \
    > "$out/density.log" 2>&1; then
  tail -n 5 "$out/density.log"
  echo "FAIL density: the deck stopped, log $out/density.log"
  exit 1
fi

# one figure for each layer
status=0
for layer in li1 m1 m2 m3 m4 m5; do
  value=$(sed -n "s/^${layer}_ca_density is \([0-9.eE+-]*\)$/\1/p" "$out/density.log")
  if [ -z "$value" ]; then
    echo "FAIL density: no figure for $layer in $out/density.log"
    status=1
    continue
  fi
  limit=0.40
  [ "$layer" = m5 ] && limit=0.24
  if awk -v value="$value" -v limit="$limit" 'BEGIN { exit !(value >= limit) }'; then
    printf 'PASS density: %s clear area %.3f of the die (at least %s)\n' "$layer" "$value" "$limit"
  else
    printf 'FAIL density: %s clear area %.3f of the die (at least %s)\n' "$layer" "$value" "$limit"
    status=1
  fi
done

# the deck's own verdict, which writes the die outline's shapes for each layer short of its limit
if [ ! -f "$out/density.lyrdb" ]; then
  echo "FAIL density: no report $out/density.lyrdb"
  status=1
else
  items=$(grep -c '<item>' "$out/density.lyrdb")
  if [ "$items" != 0 ]; then
    echo "FAIL density: the deck reports $items shapes of layers short of their limit"
    status=1
  fi
fi

if [ $status = 0 ]; then
  echo "DENSITY CHECK PASS"
else
  echo "DENSITY CHECK FAIL"
fi
exit $status
