read_db $::env(DATABASE)

# The check's own test swaps every RVT cell for its SLVT twin, in memory only.
if {[info exists ::env(VT_FAULT)] && $::env(VT_FAULT) ne ""} {
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regsub {_R$} $name _SL twin] && [set master [[ord::get_db] findMaster $twin]] ne "NULL"} {
      $inst swapMaster $master
      incr swapped
    }
  }
  puts "vt_check: fault planted, $swapped RVT cells made SLVT"
}

# CELLS BY THRESHOLD
# Fill, decap and tap cells and the macros have no threshold flavour of their own, so they are left out.
set counts [dict create L 0 R 0 SL 0 other 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [$master isFiller]} {
    continue
  }
  if {[regexp {_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  } else {
    dict incr counts other
    puts "vt_check: [$inst getName] is a [$master getName], which has no threshold suffix"
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  puts "FAIL no standard cells in $::env(DATABASE)"
  exit 1
}

# SLVT SHARE
foreach vt {L R SL} {
  puts [format "%-3s %6d cells  %5.1f%%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $total}]]
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
set text [format "SLVT share %.2f%% of %d standard cells, limit %s%%" $share $total $::env(SLVT_LIMIT_PCT)]
if {$share > $::env(SLVT_LIMIT_PCT) || [dict get $counts other]} {
  puts "FAIL $text"
  exit 1
}
puts "pass $text"
