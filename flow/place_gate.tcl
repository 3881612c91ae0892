foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set failures 0

# CONSTRAINTS
# Every object that the SDC names must exist. A pattern that matches nothing is reported while it is read.
utl::redirectStringBegin
read_sdc $::env(SDC_FILE)
set messages [utl::redirectStringEnd]
set unmatched [regexp -all -inline -line {^.*(?:not found|does nothing).*$} $messages]
foreach line $unmatched {
  puts "FAIL constraint: $line"
}
incr failures [llength $unmatched]

# UNCONSTRAINED ENDPOINTS
# An endpoint that only false paths reach, such as the first scan input of a chain in functional mode, is
# excepted in writing. Any other endpoint without a constraint fails.
utl::redirectStringBegin
check_setup -unconstrained_endpoints -verbose
set messages [utl::redirectStringEnd]
set excepted 0
foreach line [split $messages \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set endpoint [get_pins -quiet $name]
  if {![llength $endpoint]} {
    set endpoint [get_ports -quiet $name]
  }
  if {[llength [find_timing_paths -to $endpoint -unconstrained -path_delay max]]} {
    puts "FAIL timing: unconstrained endpoint $name"
    incr failures
  } else {
    incr excepted
  }
}
puts "Endpoints reached by false paths alone: $excepted"

# MACROS
# Each macro is fixed, inside the core, on the manufacturing grid and clear of the others.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
foreach inst $macros {
  set box [$inst getBBox]
  set problems {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend problems "off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
      && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "overlaps [$other getName]"
    }
  }
  foreach problem $problems {
    puts "FAIL macro [$inst getName]: $problem"
    incr failures
  }
}
if {[catch {check_placement -verbose} message]} {
  puts "FAIL placement: $message"
  incr failures
}

# SUPPLIES
# Every supply pin of every instance is on a supply net, and each supply net is one connected grid.
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose} {
  puts "FAIL supply: $loose supply pins on no net"
  incr failures
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "FAIL supply $net: $message"
    incr failures
  }
}

puts "place gate: $failures failed"
if {$failures} {
  exit 1
}
