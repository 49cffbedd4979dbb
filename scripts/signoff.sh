#!/bin/bash
# The whole sign-off of the built block: signoff's checks, then our own scripts on the final layout
cd "$(dirname "$0")/.."

build=build/sce
own=build/signoff-own
passed=0
failed=0
failures=""
rm -rf $own
mkdir -p $own

step() {
  local name=$1
  shift
  local log=$own/$name.log
  echo "== $name"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures="$failures $name"
  fi
  tail -n 4 "$log" | sed 's/^/   /'
}

# A step started in the background, counted once it ends
finish() {
  local name=$1
  echo "== $name"
  if wait "$2"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures="$failures $name"
  fi
  tail -n 4 "$own/$name.log" | sed 's/^/   /'
}

# Clock insertion and skew, one session for each mode and corner
clock_report() {
  local status=0
  for mode in func shift; do
    for corner in SS TT FF; do
      CLOCK_MODE=$mode CLOCK_CORNER=$corner openroad -exit -no_init -threads 4 scripts/clock_report.tcl \
        | grep -E "^(Clock|PASS|FAIL|Error)" || status=1
      [ "${PIPESTATUS[0]}" -eq 0 ] || status=1
    done
  done
  return $status
}

# The workload's slice count, from the assertion run, against the limit and the model
slice_cycles() {
  local measured predicted
  measured=$(sed -n 's/^FIGURE slice_cycles \([0-9]*\)$/\1/p' build/assert/run.test=workload.log)
  predicted=$(/usr/bin/python3 model/sce_model.py --cycles | sed -n 's/^slice *\([0-9]*\)$/\1/p')
  echo "slice_cycles $measured, model $predicted, limit 11000"
  [ -n "$measured" ] && [ -n "$predicted" ] && [ "$measured" -le 11000 ] && [ "$measured" -eq "$predicted" ]
}

# The hand-off views first, since sign-off compares them with the committed copies in views/
step handoff make --no-print-directory handoff

# The coefficient index ECO's patched sources and its database
step rtl-eco make --no-print-directory rtl-eco

# Both sign-offs side by side on seven threads each, since they read the same layout and take
# about 40 minutes apiece. SIGNOFF_RECORD names the configuration (sce or sce_eco) whose figures
# this run writes into runs/signoff.csv, to be committed. Only one may record, since both would
# write that file at once.
record() { [ "${SIGNOFF_RECORD:-}" = "$1" ] && echo --record; }
signoff run signoff/sce.toml -j 7 $(record sce) > $own/signoff.log 2>&1 &
block_signoff=$!
signoff run signoff/sce_eco.toml -j 7 $(record sce_eco) > $own/signoff-eco.log 2>&1 &
eco_signoff=$!
finish signoff $block_signoff
finish signoff-eco $eco_signoff

step scan-shift tests/scan/run.sh $build/final.v
step xcheck tests/xcheck/run.sh
step assertions tests/assert/run.sh
step eco-xcheck build/rtl_eco/source/tests/xcheck/run.sh
step eco-assertions build/rtl_eco/source/tests/assert/run.sh
step slice-cycles slice_cycles
step floorplan make --no-print-directory check-floorplan CHECK_DB=$build/final.odb
step slvt-share env SHARE_DB=$build/final.odb openroad -exit -no_init scripts/slvt_share.tcl
step clocks clock_report

echo "failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
