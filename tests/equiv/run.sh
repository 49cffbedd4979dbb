#!/bin/sh
# Crossbar against the frozen RTL
# Proves the crossbar in rtl/ equal to the one in the freeze commit, register for register,
# wherever the frozen one is defined. The frozen coefficient select reads X for half its lane and
# step pairs, so -undef lets those pairs take any value, and the four-state slice run checks them.
# With a file argument, that file stands in for rtl/sce_xbar.sv.
set -e
cd "$(dirname "$0")/../.."
frozen=82046d9
candidate=${1:-rtl/sce_xbar.sv}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

git show $frozen:rtl/sce_xbar.sv > "$work/frozen.sv"

cat > "$work/equiv.ys" <<SCRIPT
read_slang $work/frozen.sv
rename sce_xbar gold
design -stash gold
read_slang $candidate
rename sce_xbar gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
proc
opt_clean
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -undef -seq 1
equiv_induct -undef
equiv_status -assert
SCRIPT

if yosys -q -s "$work/equiv.ys" > "$work/log" 2>&1; then
  echo "PASS crossbar equal to $frozen wherever $frozen is defined"
else
  tail -3 "$work/log"
  echo "FAIL crossbar differs from $frozen"
  exit 1
fi
