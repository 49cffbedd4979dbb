#!/usr/bin/env bash
# Scan shift simulation of the layout netlist in Verilator
set -u

cd "$(dirname "$0")/../.."

netlist=${1:-build/sce/final.v}
build=${SCAN_BUILD:-build/scan}

fail() {
  echo "scan: $1"
  echo "0 passed, 1 failed"
  exit 1
}

[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME must point at OpenROAD-flow-scripts for the kit's Liberty"
[ -f "$netlist" ] || fail "no netlist at $netlist"
mkdir -p "$build"

# Cell models
# The platform's Verilog models are RVT only, so Yosys writes models of every flavour from the
# Liberty functions. The clock gate has no function there and comes from our own model.
liberty=$FLOW_HOME/platforms/asap7/lib/NLDM
commands=""
for group in AO INVBUF OA SIMPLE SEQ; do
  for vt in LVT RVT SLVT; do
    for file in "$liberty"/asap7sc7p5t_${group}_${vt}_TT_nldm_2[0-9]*.lib*; do
      case $file in *_250407.*) continue ;; esac
      commands="$commands read_liberty -ignore_miss_func $file;"
    done
  done
done
yosys -q -l "$build/models.log" -p "$commands write_verilog -noattr $build/cells.v" > /dev/null 2>&1 \
  || fail "Yosys could not read the Liberty files, see $build/models.log"

# Physical cells (taps, fill, decap) have no pins and get empty modules.
models="$build/cells.v tests/models/ICGx1_ASAP7_75t_L.v tests/models/fakeram_256x128.v"
defined=$(cat $models | sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' | sort -u)
used=$(grep -oE '^ *[A-Za-z0-9_]+ +[^ ]+ +\( *\);' "$netlist" | awk '{print $1}' | sort -u)
: > "$build/empty.v"
for cell in $(comm -23 <(echo "$used") <(echo "$defined")); do
  echo "module $cell; endmodule" >> "$build/empty.v"
done

flops=$(grep -cE '^ *SDFH[A-Za-z0-9_]+ ' "$netlist")
[ "$flops" -gt 0 ] || fail "no scan flops in $netlist"

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --Mdir "$build/obj" --top-module sce_scan_tb -o scan \
  $models "$build/empty.v" "$netlist" tests/scan/sce_scan_tb.sv > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; fail "the simulation did not build"; }

"$build/obj/scan" +flops="$flops" > "$build/run.log" 2>&1
grep -E '^(PASS|FAIL) ' "$build/run.log"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log")
[ -n "$summary" ] || { tail -20 "$build/run.log"; fail "the simulation stopped early"; }
echo "$summary"
[ "${summary#*passed, }" = "0 failed" ]
