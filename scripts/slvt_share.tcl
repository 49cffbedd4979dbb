# SLVT share of the standard cells, against the die's leakage budget
read_db $::env(SHARE_DB)
set limit_pct [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 25.0}]

set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  incr cells
  if {[string match "*_ASAP7_75t_SL" [$master getName]]} {
    incr slvt
  }
}

if {$cells == 0} {
  puts "SLVT share: no standard cells found"
  exit 1
}
set share_pct [expr {100.0 * $slvt / $cells}]
puts [format "SLVT share: %d of %d cells, %.2f%% (limit %.1f%%)" $slvt $cells $share_pct $limit_pct]
if {$share_pct > $limit_pct} {
  puts "SLVT share over the limit"
  exit 1
}
