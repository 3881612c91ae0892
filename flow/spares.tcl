source [file join [file dirname [info script]] spare_cells.tcl]

# SPARE CELLS
# Clusters of unused cells for metal-only fixes, placed FIXED after global placement, so that detailed placement,
# repair and the clock tree work around them. Every input is held by a tie of its own cluster and every output is
# left open. The flops' clock pins are tied too, which keeps them off the clock tree. Gates and ties are marked
# dont_touch; the flops are not, because the tree builder stops on a dont_touch flop. FIRM is DEF's FIXED.
set db [ord::get_db]
set block [ord::get_db_block]

# ROWS
# Each row's span and orientation by its lower edge, and the spans that fixed cells and blockages already hold.
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set taken [dict create]

proc take {y from to} {
  upvar taken taken
  dict lappend taken $y [list $from $to]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    take $y [$box xMin] [$box xMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  dict for {y spans} $row_spans {
    if {$y + $row_height > [$box yMin] && $y < [$box yMax]} {
      take $y [$box xMin] [$box xMax]
    }
  }
}

# First free site at or after x in the row at y for a cell of this width, as {x orientation}, or nothing.
proc free_site {y x width} {
  upvar row_spans row_spans taken taken
  if {![dict exists $row_spans $y]} {
    return {}
  }
  foreach span [lsort -integer -index 0 [dict get $row_spans $y]] {
    lassign $span row_from row_to orient spacing
    set at [expr {max($x, $row_from)}]
    set at [expr {$row_from + (($at - $row_from + $spacing - 1) / $spacing) * $spacing}]
    set moved 1
    while {$moved} {
      set moved 0
      foreach held [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
        lassign $held from to
        if {$at < $to && $from < $at + $width} {
          set at [expr {$row_from + (($to - $row_from + $spacing - 1) / $spacing) * $spacing}]
          set moved 1
        }
      }
    }
    if {$at + $width <= $row_to} {
      return [list $at $orient]
    }
  }
  return {}
}

# CLUSTERS
# The flops come first, in the top row, then the gates and the ties, in rows about half as wide as the cluster.
set count 0
foreach cluster [spare_clusters] {
  lassign $cluster name x y

  set cells {}
  foreach {tie master pin} $::spare_ties {
    set inst [odb::dbInst_create $block [$db findMaster $master] spare_${name}_tie_$tie]
    set net [odb::dbNet_create $block spare_${name}_$tie]
    [$inst findITerm $pin] connect $net
    $inst setDoNotTouch 1
    dict set tie_nets $tie $net
    lappend ties $inst
  }
  foreach {kind master number tie} $::spare_mix {
    for {set index 0} {$index < $number} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_${name}_${kind}_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {SIGNAL CLOCK} && [$iterm isInputSignal]} {
          $iterm connect [dict get $tie_nets $tie]
        }
      }
      if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
      }
      lappend cells $inst
    }
  }
  lappend cells {*}$ties
  set ties {}

  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set row_width [expr {$width / 2 + [acq_dbu 1.5]}]
  set left [expr {[acq_dbu $x] - $row_width / 2}]
  set row_y {}
  foreach row_bottom [lsort -integer [dict keys $row_spans]] {
    if {$row_bottom <= [acq_dbu $y]} {
      set row_y $row_bottom
    }
  }
  set cursor $left
  foreach inst $cells {
    set cell_width [[$inst getMaster] getWidth]
    while {1} {
      set site [free_site $row_y $cursor $cell_width]
      if {[llength $site] && [lindex $site 0] + $cell_width <= $left + $row_width} break
      incr row_y -$row_height
      set cursor $left
      if {$row_y < 0} {
        error "spare cluster $name does not fit below its row"
      }
    }
    lassign $site at orient
    $inst setOrient $orient
    $inst setLocation $at $row_y
    $inst setPlacementStatus FIRM
    take $row_y $at [expr {$at + $cell_width}]
    set cursor [expr {$at + $cell_width}]
    incr count
  }
  puts [format "Spare cluster %-10s at %.2f %.2f um: %d cells" $name $x $y [llength $cells]]
}
puts "Spare cells: $count in [llength [spare_clusters]] clusters"

# Supplies by the grid's rules
global_connect
