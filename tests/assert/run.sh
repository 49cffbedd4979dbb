#!/bin/bash
# Runs every bench run of design.json with the RTL's assertions compiled in.
# signoff's own bench build leaves them out, so this is where the bank-conflict
# and read-after-write assertions are exercised.
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/assert
mkdir -p $out

python=/usr/bin/python3
files=$($python -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
period=$($python -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
mapfile -t runs < <($python -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')

verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique -j 4 --Mdir $out/obj --top-module sce_tb -o bench \
  tests/models/fakeram_256x128.v tests/models/ICGx1_ASAP7_75t_L.v $files > $out/build.log 2>&1 \
  || { tail -30 $out/build.log; echo "0 passed, 1 failed"; exit 1; }

passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log=$out/run.$name.log
  # shellcheck disable=SC2086
  if timeout 120 $out/obj/bench $run +period_ns=$period > "$log" 2>&1 \
     && grep -qx "BENCH PASS" "$log" \
     && ! grep -qiE "assertion failed|%Error|BENCH FAIL" "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "FAIL $run"
    grep -iE "assert|%Error|BENCH FAIL" "$log" | head -5 || true
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
