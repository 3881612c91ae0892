# The ECO database against the banned cells of the updated kit, and its macros against the frozen database.
set banned {}
foreach name [split [string trim [read [open $::env(BANNED_LIST)]]] "\n"] {
  dict set banned $name 1
}
if {![dict size $banned]} {
  puts "FAIL no banned cells in $::env(BANNED_LIST)"
  exit 1
}

# FROZEN MACROS
# Places and orientations of the macros from the frozen level's DEF.
set def [read [open $::env(FROZEN_DEF)]]
set macros {}
foreach {line name master x y orient} [regexp -all -inline -line \
    {^\s*-\s+(\S+)\s+(fakeram\S*)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $def] {
  dict set macros $name [list $master $x $y $orient]
}

# Spare cells likewise
set spares {}
foreach {line name master x y orient} [regexp -all -inline -line \
    {^\s*-\s+(spare_\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $def] {
  dict set spares $name [list $master $x $y $orient]
}

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu_scale [expr {[$block getDbUnitsPerMicron] / 1000.0}]

# The check's own test plants a banned cell or moves a macro, in memory only.
set fault [expr {[info exists ::env(ECO_FAULT)] ? $::env(ECO_FAULT) : ""}]
if {$fault eq "banned"} {
  foreach inst [$block getInsts] {
    if {[regsub {^SDFHx1_ASAP7_75t_R$} [[$inst getMaster] getName] SDFHx1_ASAP7_75t_L twin]} {
      $inst swapMaster [[ord::get_db] findMaster $twin]
      puts "eco_check: fault planted, [$inst getName] made $twin"
      break
    }
  }
} elseif {$fault eq "spare"} {
  set inst [$block findInst [lindex [dict keys $spares] 0]]
  set twin [string map {_ASAP7_75t_L _ASAP7_75t_R} [[$inst getMaster] getName]]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $twin]
  puts "eco_check: fault planted, [$inst getName] made $twin"
} elseif {$fault eq "macro"} {
  set inst [$block findInst [lindex [dict keys $macros] 0]]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + 2160}] $y
  puts "eco_check: fault planted, [$inst getName] moved"
}

# BANNED CELLS
set found 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $banned $name]} {
    if {$found < 10} {
      puts "eco_check: [$inst getName] is a banned $name"
    }
    incr found
  }
}

# MACROS
set moved 0
dict for {name then} $macros {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "eco_check: macro $name is missing"
    incr moved
    continue
  }
  lassign [$inst getLocation] x y
  set orient [dict get {R0 N R90 W R180 S R270 E MY FN MX FS MXR90 FE MYR90 FW} [$inst getOrient]]
  set now [list [[$inst getMaster] getName] [expr {round($x / $dbu_scale)}] [expr {round($y / $dbu_scale)}] $orient]
  if {$now ne $then} {
    puts "eco_check: macro $name was $then and is $now"
    incr moved
  }
}

# SPARES
set changed 0
dict for {name then} $spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "eco_check: spare $name is missing"
    incr changed
    continue
  }
  lassign [$inst getLocation] x y
  set orient [dict get {R0 N R90 W R180 S R270 E MY FN MX FS MXR90 FE MYR90 FW} [$inst getOrient]]
  set now [list [[$inst getMaster] getName] [expr {round($x / $dbu_scale)}] [expr {round($y / $dbu_scale)}] $orient]
  if {$now ne $then} {
    if {$changed < 10} {
      puts "eco_check: spare $name was $then and is $now"
    }
    incr changed
  }
}
set added 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![dict exists $spares [$inst getName]]} {
    incr added
  }
}

set text "$found banned instances, [dict size $macros] macros of which $moved changed,\
  [dict size $spares] spare cells of which $changed changed and $added added"
if {$found || $moved || $changed || $added || ![dict size $macros] || ![dict size $spares]} {
  puts "FAIL $text"
  exit 1
}
puts "pass $text"
