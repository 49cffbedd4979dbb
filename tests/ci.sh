#!/bin/bash
# The checks that run on every landing, each counted once, with a summary line at the end.
cd "$(dirname "$0")/.."

jobs=${JOBS:-8}
passed=0
failed=0
failures=""
mkdir -p build/ci

# A check runs in the background from start and is counted by finish, so that a slow one can run
# beside the next. step does both in turn.
declare -A started
start() {
  local name=$1
  shift
  {
    local begin=$SECONDS
    "$@" > build/ci/$name.log 2>&1
    local status=$?
    echo $((SECONDS - begin)) > build/ci/$name.seconds
    exit $status
  } &
  started[$name]=$!
}

finish() {
  local name=$1
  local log=build/ci/$name.log
  echo "== $name"
  if wait "${started[$name]}"; then
    passed=$((passed + 1))
    echo "   passed in $(cat build/ci/$name.seconds) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "   FAILED in $(cat build/ci/$name.seconds 2>/dev/null) s, last lines of $log:"
    tail -n 25 "$log" | sed 's/^/   /'
  fi
}

step() {
  start "$@"
  finish "$1"
}

cases_current() {
  /usr/bin/python3 model/make_cases.py --out build/ci/cases > /dev/null &&
    for file in build/ci/cases/*; do cmp "$file" "tests/cases/$(basename "$file")" || return 1; done
}

# Function
step model /usr/bin/python3 model/sce_model.py --selftest
step cases cases_current
step arithmetic tests/unit/run_arith.sh
step assertions tests/assert/run.sh
step xcheck tests/xcheck/run.sh
step signoff-function signoff run signoff/sce.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out build/signoff/function

# The coefficient index ECO's patched sources, checked beside the flow run below
step eco-source make --no-print-directory rtl-eco-source
start eco-xcheck build/rtl_eco/source/tests/xcheck/run.sh
start eco-signoff-function signoff run signoff/sce_eco.toml --only lock,design,bench,coverage,mutants -j 4 \
  --out build/signoff/eco_function

# Flow through global placement, then its constraints and floorplan
step flow make build/sce/global_place.odb
finish eco-xcheck
finish eco-signoff-function
step signoff-early signoff run signoff/sce.toml --early build/sce/global_place.odb -j "$jobs"
step floorplan make check-floorplan CHECK_DB=build/sce/global_place.odb

echo "failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
