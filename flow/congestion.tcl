source [file join [file dirname [info script]] geometry.tcl]

read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "$::env(DATABASE) holds no global route"
}

# ROUTING LAYERS
set layers {}
set first [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set last [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getRoutingLevel] < $first || [$layer getRoutingLevel] > $last} continue
  lappend layers $layer
}

# GCELL GRID
# Capacity is the layer's raw track count in a gcell. Usage counts routed wires together with blockages and the
# derating, so a gcell whose usage exceeds its capacity has an edge over the derated capacity.
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
lassign [acq_die] die_xl die_yl die_xh die_yh
lappend grid_x [acq_dbu $die_xh]
lappend grid_y [acq_dbu $die_yh]
set columns [expr {[llength $grid_x] - 1}]
set rows [expr {[llength $grid_y] - 1}]

set over {}
foreach layer $layers {
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set capacity [$grid getCapacity $layer $column $row]
      set usage [$grid getUsage $layer $column $row]
      if {$usage > $capacity} {
        lappend over [list [$layer getName] $column $row $capacity $usage]
      }
    }
  }
}

# PICTURE WINDOW
# The centre column with one lane slice beside it on each side
lassign [acq_centre_span] centre_west centre_east
set window_west [lindex [acq_slice_span [expr {$::acq_lane_count / 2 - 1}]] 0]
set window_east [lindex [acq_slice_span [expr {$::acq_lane_count / 2}]] 1]
set first_column [expr {max(0, [lsearch -bisect -integer $grid_x [acq_dbu $window_west]])}]
set last_column [expr {min($columns - 1, [lsearch -bisect -integer $grid_x [acq_dbu $window_east]])}]

set out [open $::env(GRID_FILE) w]
puts $out [format "die %.3f %.3f %.3f %.3f" $die_xl $die_yl $die_xh $die_yh]
puts $out [format "centre %.3f %.3f" $centre_west $centre_east]
puts $out "x [lmap value [lrange $grid_x $first_column [expr {$last_column + 1}]] {acq_microns $value}]"
puts $out "y [lmap value $grid_y {acq_microns $value}]"
foreach inst [acq_macros fakeram*] {
  set box [$inst getBBox]
  puts $out [format "macro %s %.3f %.3f %.3f %.3f" [$inst getName] [acq_microns [$box xMin]] [acq_microns [$box yMin]] \
    [acq_microns [$box xMax]] [acq_microns [$box yMax]]]
}
foreach layer $layers {
  set direction [string tolower [$layer getDirection]]
  for {set row 0} {$row < $rows} {incr row} {
    set capacities {}
    set usages {}
    for {set column $first_column} {$column <= $last_column} {incr column} {
      lappend capacities [expr {int([$grid getCapacity $layer $column $row])}]
      lappend usages [expr {int([$grid getUsage $layer $column $row])}]
    }
    puts $out "capacity [$layer getName] $direction $row $capacities"
    puts $out "usage [$layer getName] $direction $row $usages"
  }
}
close $out

# UNITS
# A cell belongs to the unit at the head of its path. The lane reset synchronizers stand in the top level but
# serve their lane. Buffers and inverters that repair and the clock tree added carry no path, so nets are
# followed through them to the cells that they join.
proc unit_of {inst} {
  set name [$inst getName]
  if {[regexp {^(u_[^.]+)\.} $name -> unit]} {
    return $unit
  }
  if {[regexp {^g_lane_rst\\?\[(\d+)\\?\]} $name -> lane]} {
    return u_lane$lane
  }
  return ""
}

proc transparent {inst} {
  if {[unit_of $inst] ne ""} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  expr {$inputs == 1 && $outputs == 1}
}

# Units on one side of a net: its drivers (upstream) or its loads (downstream)
proc net_units {net side} {
  set units {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      set io [$bterm getIoType]
      if {($side eq "driver" && $io eq "INPUT") || ($side eq "load" && $io eq "OUTPUT")} {
        lappend units pins
      }
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      set io [[$iterm getMTerm] getIoType]
      if {!(($side eq "driver" && $io eq "OUTPUT") || ($side eq "load" && $io eq "INPUT"))} continue
      set inst [$iterm getInst]
      set unit [unit_of $inst]
      if {$unit ne ""} {
        lappend units $unit
      } elseif {[transparent $inst]} {
        set next_io [expr {$side eq "driver" ? "INPUT" : "OUTPUT"}]
        foreach other [$inst getITerms] {
          if {[[$other getMTerm] getSigType] eq "SIGNAL" && [[$other getMTerm] getIoType] eq $next_io
              && [$other getNet] ne "NULL"} {
            lappend queue [$other getNet]
          }
        }
      } else {
        lappend units top
      }
    }
  }
  lsort -unique $units
}

# Lanes are named by side, and numbered copies of a unit by their common name.
proc unit_group {units} {
  set groups {}
  foreach unit $units {
    if {[regexp {^u_lane(\d+)$} $unit -> lane]} {
      lappend groups [expr {$lane < $::acq_lane_count / 2 ? "west lanes" : "east lanes"}]
    } else {
      regsub {\d+$} $unit {} unit
      lappend groups $unit
    }
  }
  join [lsort -unique $groups] " + "
}

# NETS ON THE EDGES OVER THE DERATED CAPACITY
set hot {}
foreach item $over {
  lassign $item name column row
  dict set hot "$name $column $row" 1
}
set crossing {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  foreach guide [$net getGuides] {
    set name [[$guide getLayer] getName]
    set box [$guide getBox]
    set column_low [lsearch -bisect -integer $grid_x [$box xMin]]
    set column_high [lsearch -bisect -integer $grid_x [expr {[$box xMax] - 1}]]
    set row_low [lsearch -bisect -integer $grid_y [$box yMin]]
    set row_high [lsearch -bisect -integer $grid_y [expr {[$box yMax] - 1}]]
    set found 0
    for {set row $row_low} {$row <= $row_high && !$found} {incr row} {
      for {set column $column_low} {$column <= $column_high} {incr column} {
        if {[dict exists $hot "$name $column $row"]} {
          set found 1
          break
        }
      }
    }
    if {$found} {
      dict set crossing [$net getName] [string tolower [[$guide getLayer] getDirection]] 1
    }
  }
}

# NETS ACROSS THE NORTH RAM ROW
# Nets whose horizontal guides cross the middle of each RAM of the row, within its height
set row_rams [concat [acq_capture_rams] [acq_macros fakeram7_*]]
set across {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set crossed {}
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getDirection] ne "HORIZONTAL"} continue
    set box [$guide getBox]
    foreach inst $row_rams {
      set ram [$inst getBBox]
      set middle [expr {([$ram xMin] + [$ram xMax]) / 2}]
      if {[$box xMin] < $middle && [$box xMax] > $middle && [$box yMax] > [$ram yMin] && [$box yMin] < [$ram yMax]} {
        dict set crossed [$inst getName] [[$guide getLayer] getName] 1
      }
    }
  }
  dict for {name found} $crossed {
    dict incr across "$name any"
    foreach layer_name [dict keys $found] {
      dict incr across "$name $layer_name"
    }
  }
}

# REPORT
set report [open $::env(REPORT_FILE) w]
puts $report [format "Edges over the derated capacity: %d" [llength $over]]
puts $report [format "%-6s %-11s %6s %18s %16s" layer direction edges "x (um)" "y (um)"]
foreach layer $layers {
  set name [$layer getName]
  set items [lsearch -all -inline -index 0 $over $name]
  if {![llength $items]} continue
  set columns_over [lmap item $items {lindex $item 1}]
  set rows_over [lmap item $items {lindex $item 2}]
  set x_low [acq_microns [lindex $grid_x [tcl::mathfunc::min {*}$columns_over]]]
  set x_high [acq_microns [lindex $grid_x [expr {[tcl::mathfunc::max {*}$columns_over] + 1}]]]
  set y_low [acq_microns [lindex $grid_y [tcl::mathfunc::min {*}$rows_over]]]
  set y_high [acq_microns [lindex $grid_y [expr {[tcl::mathfunc::max {*}$rows_over] + 1}]]]
  puts $report [format "%-6s %-11s %6d %8.1f to %6.1f %7.1f to %5.1f" $name [string tolower [$layer getDirection]] \
    [llength $items] $x_low $x_high $y_low $y_high]
}
set inside 0
foreach item $over {
  set x [acq_microns [lindex $grid_x [lindex $item 1]]]
  if {$x >= $centre_west && $x < $centre_east} {
    incr inside
  }
}
puts $report [format "In the centre column (x %.1f to %.1f um): %d" $centre_west $centre_east $inside]

set horizontal_layers [lmap layer $layers {expr {[$layer getDirection] eq "HORIZONTAL" ? [$layer getName] : [continue]}}]
puts $report ""
puts $report "Nets across the middle of each RAM of the north row:"
puts $report [format "%-24s %8s %8s [join [lmap name $horizontal_layers {format %6s $name}] { }] %6s" ram "x (um)" "height" all]
foreach inst $row_rams {
  set ram [$inst getBBox]
  set name [$inst getName]
  set values [lmap layer_name [concat $horizontal_layers any] {
    expr {[dict exists $across "$name $layer_name"] ? [dict get $across "$name $layer_name"] : 0}
  }]
  puts $report [format "%-24s %8.1f %8.1f [join [lrepeat [llength $values] %6d] { }]" $name \
    [acq_microns [expr {([$ram xMin] + [$ram xMax]) / 2}]] [acq_microns [expr {[$ram yMax] - [$ram yMin]}]] {*}$values]
}

# Loads in the driver's own unit are left out of the pair, and pairs of fewer than three nets are summed.
set counts {}
set lines {}
dict for {name directions} $crossing {
  set net [$block findNet $name]
  set drivers [net_units $net driver]
  set from [unit_group $drivers]
  set to [unit_group [lmap unit [net_units $net load] {expr {$unit in $drivers ? [continue] : $unit}}]]
  if {$to eq ""} {
    set to "(within)"
  }
  if {[$net getSigType] eq "CLOCK"} {
    set from "clock tree"
    set to "(within)"
  }
  set direction [expr {[dict exists $directions horizontal] ? "horizontal" : "vertical"}]
  dict incr counts [list $from $to $direction]
  lappend lines [format "%s %s %s -> %s" $name [join [dict keys $directions] /] $from $to]
}
puts $report ""
puts $report [format "Nets on those edges: %d" [dict size $crossing]]
puts $report [format "%-30s %-30s %10s %8s" from to horizontal vertical]
set pairs {}
foreach key [dict keys $counts] {
  lassign $key from to direction
  dict set pairs [list $from $to] $direction [dict get $counts $key]
}
set table {}
set other {0 0}
dict for {pair found} $pairs {
  set horizontal [expr {[dict exists $found horizontal] ? [dict get $found horizontal] : 0}]
  set vertical [expr {[dict exists $found vertical] ? [dict get $found vertical] : 0}]
  if {$horizontal + $vertical < 3} {
    set other [list [expr {[lindex $other 0] + $horizontal}] [expr {[lindex $other 1] + $vertical}]]
  } else {
    lappend table [list {*}$pair $horizontal $vertical [expr {$horizontal + $vertical}]]
  }
}
foreach row [lsort -integer -decreasing -index 4 $table] {
  puts $report [format "%-30s %-30s %10d %8d" {*}[lrange $row 0 3]]
}
puts $report [format "%-30s %-30s %10d %8d" "other pairs" "" {*}$other]
puts $report ""
puts $report "Each net, its direction on those edges, and the units that it joins:"
foreach line [lsort $lines] {
  puts $report $line
}
close $report
