#!/usr/bin/env bash
# Four-state simulation of sce in Icarus Verilog, through its resets and through whole slices
set -u

cd "$(dirname "$0")/../.."

if [ -z "${FLOW_HOME:-}" ]; then
  echo "xcheck: FLOW_HOME must point at OpenROAD-flow-scripts for the kit models"
  echo "0 passed, 1 failed"
  exit 1
fi

build=build/xcheck
rm -rf "$build"
mkdir -p "$build"

# Elaboration
#
# Icarus 13 rejects much of the RTL's SystemVerilog (packed array parameters, variable indices
# into packed arrays, members of unpacked struct arrays), so Yosys elaborates the design and
# Icarus runs the Verilog it writes. Its processes become plain registers and multiplexers,
# which spread an unknown select at least as far as the RTL would.
sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
liberty=$FLOW_HOME/platforms/asap7/lib/NLDM

if ! yosys -q -l "$build/yosys.log" -p "
    read_liberty -lib $liberty/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
    read_liberty -lib $liberty/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
    read_liberty -lib $liberty/fakeram_256x128.lib
    read_slang $sources
    hierarchy -top sce
    proc
    chformal -remove
    bwmuxmap
    demuxmap
    opt_clean
    write_verilog -noattr $build/sce.v" > /dev/null 2>&1; then
  tail -20 "$build/yosys.log"
  echo "xcheck: Yosys did not elaborate the design"
  echo "0 passed, 1 failed"
  exit 1
fi

# Kit models, taken from the platform at run time
platform=$FLOW_HOME/platforms/asap7/verilog
sequential=$platform/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
awk '
  /^primitive altos_latch \(/ && !latch_done { keep = 1 }
  /^module ICG/ { keep = 1 }
  keep { print }
  /^endprimitive/ && keep { keep = 0; latch_done = 1 }
  /^endmodule/ && keep { keep = 0 }
' "$sequential" > "$build/icg_rvt.v"

# The platform models RVT cells only, so the LVT gates get a renamed copy
sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' -e '/^primitive/,/^endprimitive/d' "$build/icg_rvt.v" > "$build/icg_lvt.v"

# Icarus cannot parse the SRAM model's specify block, and the check needs no timing
#
# The model ORs each write into the word it replaces, so a word first written holds X wherever
# the new data is 0, and a rewritten word keeps the old ones. We give it a plain write and keep
# the rest, in particular the X that an unknown address or write enable spreads over the array.
sed -e '/^ *specify/,/^ *endspecify/d' \
    -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    "$platform/fakeram_256x128.v" > "$build/fakeram_256x128.v"
if ! grep -q 'mem\[addr_in\] <= wd_in;' "$build/fakeram_256x128.v"; then
  echo "xcheck: the SRAM model's write line was not found, so it cannot be mended"
  echo "0 passed, 1 failed"
  exit 1
fi

for bench in sce_xcheck_tb sce_slice_tb; do
  if ! iverilog -g2012 -o "$build/$bench.vvp" -s $bench \
      "$build/icg_rvt.v" "$build/icg_lvt.v" "$build/fakeram_256x128.v" \
      "$build/sce.v" tests/xcheck/$bench.sv > "$build/$bench.compile.log" 2>&1; then
    cat "$build/$bench.compile.log"
    echo "xcheck: the simulation $bench did not build"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Runs
#
# A run counts only if its bench reached the end and printed XCHECK DONE, so a crash, a hang
# or a watchdog stop is a failure whatever lines came before.
passed=0
failed=0

collect() {
  local run=$1
  local log=$2

  if [ ! -s "$log" ]; then
    echo "FAIL $run: no log at $log"
    failed=$((failed + 1))
    return
  fi
  if ! grep -q '^XCHECK DONE' "$log"; then
    echo "FAIL $run: the run stopped early, see $log"
    failed=$((failed + 1))
  fi
  while read -r line; do
    echo "$run: $line"
  done < <(grep -E '^(PASS|FAIL) ' "$log")
  passed=$((passed + $(grep -c '^PASS ' "$log")))
  failed=$((failed + $(grep -c '^FAIL ' "$log")))
}

# Reset windows
for phase in 0 1; do
  for ready in 0 1; do
    log="$build/run_phase${phase}_ready${ready}.log"
    vvp -n "$build/sce_xcheck_tb.vvp" +phase=$phase +ready=$ready > "$log" 2>&1
    collect "phase=$phase ready=$ready" "$log"
  done
done

# Whole slices against the model
#
# Random words keep Icarus busy about three times as long as the sparse cases, so slice 0 runs
# alone beside the other three, on two cores, and the pair takes as long as slice 0.
slice_runs="0 2,3,4"
for slices in $slice_runs; do
  vvp -n "$build/sce_slice_tb.vvp" +slices=$slices > "$build/run_slices_${slices//,/_}.log" 2>&1 &
done
wait

for slices in $slice_runs; do
  log="$build/run_slices_${slices//,/_}.log"
  collect "slices $slices" "$log"
  for slice in ${slices//,/ }; do
    if ! grep -qE "^(PASS|FAIL) slice $slice:" "$log" 2>/dev/null; then
      echo "FAIL slices $slices: no result line for slice $slice"
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
