#!/usr/bin/env bash
# Four-state reset simulation of sce in Icarus Verilog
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
sed '/^ *specify/,/^ *endspecify/d' "$platform/fakeram_256x128.v" > "$build/fakeram_256x128.v"

if ! iverilog -g2012 -o "$build/xcheck.vvp" -s sce_xcheck_tb \
    "$build/icg_rvt.v" "$build/icg_lvt.v" "$build/fakeram_256x128.v" \
    "$build/sce.v" tests/xcheck/sce_xcheck_tb.sv > "$build/compile.log" 2>&1; then
  cat "$build/compile.log"
  echo "xcheck: the simulation did not build"
  echo "0 passed, 1 failed"
  exit 1
fi

# Runs
passed=0
failed=0
for phase in 0 1; do
  for ready in 0 1; do
    run="phase=$phase ready=$ready"
    log="$build/run_phase${phase}_ready${ready}.log"
    vvp -n "$build/xcheck.vvp" +phase=$phase +ready=$ready > "$log" 2>&1

    if ! grep -q '^XCHECK DONE' "$log"; then
      echo "FAIL $run: the run stopped early, see $log"
      failed=$((failed + 1))
    fi
    while read -r line; do
      echo "$run: $line"
    done < <(grep -E '^(PASS|FAIL) ' "$log")
    passed=$((passed + $(grep -c '^PASS ' "$log")))
    failed=$((failed + $(grep -c '^FAIL ' "$log")))
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
