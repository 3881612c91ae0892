# A unit is the first part of an instance path. Sizes come from the LEF files.
lassign $argv netlist
set lefs [lrange $argv 1 end]
if {$netlist eq "" || ![llength $lefs]} {
  puts stderr "usage: cells_by_unit.tcl NETLIST LEF.."
  exit 2
}

proc value {dictionary key} {
  expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : 0}
}

# CELL SIZES
set master ""
foreach lef $lefs {
  set file [open $lef]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} {
      set class($master) core
    } elseif {[regexp {^\s*SITE\s+\S+\s*$} $line]} {
      set master ""
    } elseif {$master ne "" && [regexp {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height]} {
      set area($master) [expr {$width * $height}]
    } elseif {[regexp {^\s*CLASS\s+BLOCK} $line]} {
      set class($master) block
    }
  }
  close $file
}

# INSTANCES
set file [open $netlist]
set count {}
set sum {}
set unknown 0
while {[gets $file line] >= 0} {
  if {![regexp {^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> master name]} continue
  if {![info exists area($master)]} {
    if {$master ni {module}} { incr unknown }
    continue
  }
  set name [string trimleft $name \\]
  set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "top"}]
  if {![regexp {^u_} $unit]} { set unit top }
  set kind [expr {$class($master) eq "block" ? "macros" : "cells"}]
  foreach key [list $unit,$kind total,$kind] {
    dict incr count $key
    dict set sum $key [expr {[value $sum $key] + $area($master)}]
  }
}
close $file
if {$unknown} {
  puts stderr "cells_by_unit: $unknown instances of masters without a LEF"
  exit 1
}

# TABLE
set units [lsort -dictionary -unique [lmap key [dict keys $count] { lindex [split $key ,] 0 }]]
set units [concat [lsearch -all -inline -not $units total] total]
puts [format "%-18s %8s %12s %7s %12s" unit cells "cell um2" macros "macro um2"]
foreach unit $units {
  puts [format "%-18s %8d %12.1f %7d %12.1f" $unit [value $count $unit,cells] [value $sum $unit,cells] \
    [value $count $unit,macros] [value $sum $unit,macros]]
}

# FAMILIES
puts ""
puts [format "%-18s %8s %12s" family cells "cell um2"]
set family_count {}
set family_sum {}
foreach unit $units {
  if {$unit eq "total"} continue
  regsub {\d+$} $unit * family
  dict incr family_count $family [value $count $unit,cells]
  dict set family_sum $family [expr {[value $family_sum $family] + [value $sum $unit,cells]}]
}
foreach family [lsort -dictionary [dict keys $family_count]] {
  puts [format "%-18s %8d %12.1f" $family [dict get $family_count $family] [dict get $family_sum $family]]
}
