#!/bin/bash
# Stage databases of two build folders, compared as written DEF
set -u
if [ $# -ne 2 ]; then
  echo "usage: $0 BUILD BUILD" >&2
  exit 2
fi
first=$1
second=$2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

cat > "$work/dump.tcl" <<'TCL'
read_db $::env(DUMP_DB)
write_def $::env(DUMP_DEF)
TCL

dump() {
  DUMP_DB=$1 DUMP_DEF=$2 openroad -exit -no_init -threads 4 "$work/dump.tcl" > "$2.log" 2>&1 && [ -s "$2" ]
}

# Stages in flow order. The first that differs is the one to look at.
compared=0
differ=0
for stage in floorplan pdn scan global_place repair placed stitched cts global_route routed eco_swapped eco_route eco final; do
  a=$first/$stage.odb
  b=$second/$stage.odb
  if [ ! -f "$a" ] && [ ! -f "$b" ]; then
    continue
  fi
  if [ ! -f "$a" ] || [ ! -f "$b" ]; then
    echo "FAIL $stage: only one build has $stage.odb"
    differ=$((differ + 1))
    continue
  fi
  if ! dump "$a" "$work/a.def" || ! dump "$b" "$work/b.def"; then
    echo "FAIL $stage: a database could not be written as DEF"
    differ=$((differ + 1))
    continue
  fi
  compared=$((compared + 1))
  if cmp -s "$work/a.def" "$work/b.def"; then
    echo "same   $stage ($(wc -l < "$work/a.def") DEF lines)"
  else
    lines=$(diff "$work/a.def" "$work/b.def" | grep -c '^[<>]')
    placed=$(diff "$work/a.def" "$work/b.def" | grep -c '^<.* + PLACED')
    echo "differ $stage ($lines DEF lines differ, $placed placed cells among them)"
    differ=$((differ + 1))
  fi
done

# The written GDS, whose date records differ between any two runs
if [ -f "$first/final.gds" ] || [ -f "$second/final.gds" ]; then
  compared=$((compared + 1))
  if [ ! -f "$first/final.gds" ] || [ ! -f "$second/final.gds" ]; then
    echo "FAIL gds: only one build has final.gds"
    differ=$((differ + 1))
  elif ! python3 "$(dirname "$0")/compare_gds.py" "$first/final.gds" "$second/final.gds"; then
    differ=$((differ + 1))
  fi
fi

if [ $compared -eq 0 ]; then
  echo "FAIL no stage database in both builds"
  exit 1
fi
if [ $differ -gt 0 ]; then
  echo "Builds differ at $differ of $compared stages and files"
  exit 1
fi
echo "Builds equal at all $compared stages and files"
