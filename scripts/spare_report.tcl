read_db $::env(DATABASE)
source [file join [file dirname [info script]] .. flow spare_cells.tcl]
set block [ord::get_db_block]
set used [expr {[info exists ::env(SPARES_USED)] ? $::env(SPARES_USED) : ""}]
set failures 0

proc fail {text} {
  global failures
  incr failures
  if {$failures <= 20} {
    puts "FAIL $text"
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [acq_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [acq_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SPARES BY CLUSTER
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(.+)_([a-z0-9]+)_([a-z0-9]+)$} [$inst getName] -> cluster kind index]} {
    dict lappend spares $cluster [list $kind $index $inst]
  } elseif {[string match spare_* [$inst getName]]} {
    fail "[$inst getName] has no cluster, kind and number in its name"
  }
}

# The check's own test plants one fault in memory. A marked flop counts as used.
set fault [expr {[info exists ::env(SPARE_FAULT)] ? $::env(SPARE_FAULT) : ""}]
set first [lindex [dict keys $spares] 0]
if {$fault eq "untied"} {
  set inst [$block findInst spare_${first}_nand2_0]
  $inst setDoNotTouch 0
  [$inst findITerm A] disconnect
  puts "spare_report: fault planted, input A of [$inst getName] left open"
} elseif {$fault eq "connected"} {
  set inst [$block findInst spare_${first}_inv1_0]
  $inst setDoNotTouch 0
  [$inst findITerm Y] connect [$block findNet spare_${first}_low0]
  puts "spare_report: fault planted, output of [$inst getName] joined to spare_${first}_low0"
} elseif {$fault eq "mix"} {
  set inst [$block findInst spare_${first}_xor2_0]
  puts "spare_report: fault planted, [$inst getName] removed"
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  dict set spares $first [lmap item [dict get $spares $first] { if {[lindex $item 0] eq "xor2"} continue; set item }]
} elseif {$fault eq "distance"} {
  foreach cluster {lane0a lane0b lane0c} {
    foreach flop {sdfh_0 sdfh_1} {
      set inst [$block findInst spare_${cluster}_$flop]
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + [acq_dbu 300.0]}] $y
    }
  }
  puts "spare_report: fault planted, the flops of lane 0's clusters moved 300 um east"
} elseif {$fault ne ""} {
  fail "no spare fault named $fault"
}

# MIX
set expected {}
foreach {kind master count tie} $::spare_mix {
  for {set index 0} {$index < $count} {incr index} {
    lappend expected [list $kind $index $master]
  }
}
foreach {tie master pin} $::spare_ties {
  lappend expected [list tie $tie $master]
}
set expected [lsort $expected]
set planned [lsort [lmap cluster [spare_clusters] { lindex $cluster 0 }]]
if {[lsort [dict keys $spares]] ne $planned} {
  fail "clusters [lsort [dict keys $spares]] are not the planned $planned"
}
dict for {cluster items} $spares {
  set found [lsort [lmap item $items { lassign $item kind index inst; list $kind $index [[$inst getMaster] getName] }]]
  if {$found ne $expected} {
    set missing [lmap item $expected { if {$item in $found} continue; set item }]
    set extra [lmap item $found { if {$item in $expected} continue; set item }]
    fail "cluster $cluster is not the planned mix: missing {$missing}, extra {$extra}"
  }
}

# TIES AND OUTPUTS
# A free spare has every input on a tie of its own cluster and no load on its output. A used one has no open input.
set spare_flops {}
set free_flops {}
set listed {}
set spare_count 0
set tie_count 0
dict for {cluster items} $spares {
  foreach item $items {
    lassign $item kind index inst
    set name [$inst getName]
    lassign [centre $inst] x y
    if {$kind eq "tie"} {
      lappend listed [list $cluster $name [[$inst getMaster] getName] $x $y tie]
      incr tie_count
      continue
    }
    incr spare_count
    set state [expr {$name in $used ? "used" : "free"}]
    lappend listed [list $cluster $name [[$inst getMaster] getName] $x $y $state]
    set joined 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        if {$net eq "NULL"} {
          fail "$name/$pin is open"
          continue
        }
        if {$state eq "used"} {
          if {![string match spare_${cluster}_* [$net getName]]} {
            incr joined
          }
          continue
        }
        set drivers {}
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            lappend drivers [[$other getInst] getName]
          }
        }
        if {[llength $drivers] != 1 || ![string match spare_${cluster}_tie_* $drivers]} {
          fail "$name/$pin is on [$net getName], driven by {$drivers} and not by one tie of cluster $cluster"
        }
      } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        if {$state eq "free"} {
          fail "$name/$pin drives [$net getName], but the spare is listed as free"
        }
        incr joined
      }
    }
    if {$state eq "used" && !$joined} {
      fail "$name is listed as used, but its inputs are on its ties and its output drives nothing"
    }
    if {[[$inst getMaster] isSequential]} {
      lappend spare_flops [list $x $y]
      if {$state eq "free"} {
        lappend free_flops [list $x $y]
      }
    }
  }
}
foreach name $used {
  if {![string match spare_* $name] || [$block findInst $name] eq "NULL"} {
    fail "$name is listed as used but is no spare"
  }
}

# DISTANCE
# Every logic cell lies within the planned distance of a spare flop, used or free, centre to centre, and after a
# fix also within that distance of a free one, so that a fix takes a cluster's second flop only where that holds.
proc nearest {x y flops} {
  set best ""
  foreach flop $flops {
    lassign $flop fx fy
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

set worst 0.0
set worst_cell ""
set worst_free 0.0
set cells 0
if {![llength $spare_flops]} {
  fail "no spare flop"
} else {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
    lassign [centre $inst] x y
    set distance [nearest $x $y $spare_flops]
    incr cells
    if {$distance > $worst} {
      set worst $distance
      set worst_cell [$inst getName]
    }
    if {$distance > $::spare_distance} {
      fail [format "%s at %.1f %.1f um is %.1f um from the nearest spare flop" [$inst getName] $x $y $distance]
    }
    if {[llength $used] && [llength $free_flops]} {
      set free_distance [nearest $x $y $free_flops]
      set worst_free [expr {max($worst_free, $free_distance)}]
      if {$free_distance > $::spare_distance} {
        fail [format "%s at %.1f %.1f um is %.1f um from the nearest free spare flop" [$inst getName] $x $y \
          $free_distance]
      }
    } else {
      set worst_free $worst
    }
  }
}

# SPARE LIST
set out [open $::env(REPORT_FILE) w]
puts $out [format "%-12s %-28s %-22s %9s %9s %s" cluster instance cell x_um y_um state]
foreach row [lsort -index 1 [lsort -index 0 $listed]] {
  lassign $row cluster name master x y state
  puts $out [format "%-12s %-28s %-22s %9.3f %9.3f %s" $cluster $name $master $x $y $state]
}
close $out

set text [format "%d spares and %d ties in %d clusters, %d used, %d free flops; %d logic cells, the farthest %.1f um from a spare flop (%s) and %.1f um from a free one" \
  $spare_count $tie_count [dict size $spares] [llength $used] [llength $free_flops] $cells $worst $worst_cell $worst_free]
if {$failures} {
  puts "FAIL $failures problems: $text"
  exit 1
}
puts "pass $text"
