#!/usr/bin/env bash
# Build and run the reducer and multiplier unit benches under build/unit/
set -euo pipefail

cd "$(dirname "$0")/../.."
jobs="${JOBS:-2}"
status=0

run_bench() {
  local bench="$1"
  local module="$2"
  shift 2
  local directory="build/unit/${bench}"
  mkdir -p "${directory}"
  verilator --binary --timing --build-jobs "${jobs}" \
    --top-module "${bench}" --Mdir "${directory}" -o "${bench}" \
    "tests/unit/${bench}.sv" "rtl/${module}.sv" > "${directory}/build.log" 2>&1 \
    || { echo "${bench}: build failed, see ${directory}/build.log"; return 1; }
  "${directory}/${bench}" "$@"
}

run_bench reducer_tb sce_reducer || status=1
run_bench multiplier_tb sce_multiplier || status=1

exit "${status}"
