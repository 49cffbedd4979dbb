#!/bin/bash
# The whole sign-off of the built block: signoff's checks, then our own scripts on the final layout
cd "$(dirname "$0")/.."

build=build/sce
passed=0
failed=0
failures=""
mkdir -p build/signoff-own

step() {
  local name=$1
  shift
  local log=build/signoff-own/$name.log
  echo "== $name"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures="$failures $name"
  fi
  tail -n 4 "$log" | sed 's/^/   /'
}

step signoff signoff run signoff/sce.toml -j 8
step scan-shift tests/scan/run.sh $build/final.v
step xcheck tests/xcheck/run.sh
step floorplan make --no-print-directory check-floorplan CHECK_DB=$build/final.odb
step slvt-share env SHARE_DB=$build/final.odb openroad -exit -no_init scripts/slvt_share.tcl

echo "failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
