foreach name {DEF_FILE LEF_FILES MIN_ROUTING_LAYER MAX_ROUTING_LAYER UTILIZATION_MARGIN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check_floorplan: $name is not set"
    exit 2
  }
}
source [file join [file dirname [info script]] .. flow geometry.tcl]

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set failures 0
proc fail {text} {
  global failures
  incr failures
  puts "FAIL $text"
}
proc pass {text} {
  puts "pass $text"
}

proc box {object} {
  set b [$object getBBox]
  list [acq_microns [$b xMin]] [acq_microns [$b yMin]] [acq_microns [$b xMax]] [acq_microns [$b yMax]]
}

proc overlaps {a b} {
  lassign $a axl ayl axh ayh
  lassign $b bxl byl bxh byh
  expr {$axl < $bxh && $bxl < $axh && $ayl < $byh && $byl < $ayh}
}

set epsilon 0.001
lassign [acq_die] die_xl die_yl die_xh die_yh
lassign [acq_core] core_xl core_yl core_xh core_yh

# OUTLINE
set aspect [expr {($die_xh - $die_xl) / ($die_yh - $die_yl)}]
if {abs($aspect - $::acq_aspect) > 0.01 * $::acq_aspect} {
  fail [format "outline %.3f x %.3f um is %.3f:1, not %.0f:1" [expr {$die_xh - $die_xl}] [expr {$die_yh - $die_yl}] $aspect $::acq_aspect]
} else {
  pass [format "outline %.3f x %.3f um, %.3f:1" [expr {$die_xh - $die_xl}] [expr {$die_yh - $die_yl}] $aspect]
}

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[acq_microns [$master getWidth]] * [acq_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {($core_xh - $core_xl) * ($core_yh - $core_yl)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set target [expr {100.0 * $::acq_utilization}]
set text [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %.0f%% +- %s" \
  $utilization $cell_area $macro_area $core_area $target $::env(UTILIZATION_MARGIN)]
if {abs($utilization - $target) > $::env(UTILIZATION_MARGIN)} {
  fail $text
} else {
  pass $text
}

# MACROS
set lane_rams [acq_lane_rams]
set north_rams [concat [acq_capture_rams] [acq_macros fakeram7_*]]
if {[llength $lane_rams] != $::acq_lane_count || [llength $north_rams] != 6} {
  fail "macros: [llength $lane_rams] lane RAMs and [llength $north_rams] capture and descriptor RAMs, expected 8 and 6"
}
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  lassign [box $inst] xl yl xh yh
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {$orient ni {R0 MY}} {
    fail "macro $name is $orient; only R0 and MY keep its pins on a side edge"
  }
  if {$xl < $core_xl - $epsilon || $yl < $core_yl - $epsilon || $xh > $core_xh + $epsilon || $yh > $core_yh + $epsilon} {
    fail "macro $name lies outside the core"
  }
  foreach other $macros {
    if {$other ne $inst && [$other getName] > $name && [overlaps [box $inst] [box $other]]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
}
foreach inst $north_rams {
  lassign [box $inst] xl yl xh yh
  if {$core_yh - $yh > 0.048 + $epsilon} {
    fail "[$inst getName] is [format %.3f [expr {$core_yh - $yh}]] um below the top of the core"
  }
  lassign [acq_centre_span] centre_west centre_east
  if {$xl < $centre_west - $epsilon || $xh > $centre_east + $epsilon} {
    fail "[$inst getName] lies outside the centre column"
  }
}
foreach inst $lane_rams {
  regexp {u_lane(\d+)} [$inst getName] -> lane
  lassign [box $inst] xl yl xh yh
  lassign [acq_slice_span $lane] west east
  set expected [expr {$lane < $::acq_lane_count / 2 ? "MY" : "R0"}]
  if {[$inst getOrient] ne $expected} {
    fail "[$inst getName] is [$inst getOrient]; its pins face the lane's logic only as $expected"
  }
  if {abs($yl - $core_yl) > $epsilon || $xl < $west - $epsilon || $xh > $east + $epsilon} {
    fail "[$inst getName] is not at the south edge of slice $lane"
  }
}
foreach {inst edge} [list [lindex $lane_rams 0] $core_xl [lindex $lane_rams end] $core_xh] {
  lassign [box $inst] xl yl xh yh
  if {abs($xl - $edge) > $epsilon && abs($xh - $edge) > $epsilon} {
    fail "[$inst getName] is not flush with the core edge, so the rows beside it would be too short for taps"
  }
}
pass "macros checked: [llength $macros]"

# KEEP-OUTS AND LANE REGIONS
# No cell may stand within the halo of a macro, and every cell of a lane stays in its slice.
set keepouts {}
foreach inst $macros {
  lassign [box $inst] xl yl xh yh
  lappend keepouts [list [$inst getName] [expr {$xl - $::acq_halo + $epsilon}] [expr {$yl - $::acq_halo + $epsilon}] \
    [expr {$xh + $::acq_halo - $epsilon}] [expr {$yh + $::acq_halo - $epsilon}]]
}
for {set lane 0} {$lane < $::acq_lane_count} {incr lane} {
  set slice($lane) [acq_slice_span $lane]
  set members($lane) 0
  set outside($lane) 0
}
set crowded 0
set units [[ord::get_db_block] getDbUnitsPerMicron]
foreach cell $cells {
  set b [$cell getBBox]
  set xl [expr {double([$b xMin]) / $units}]
  set yl [expr {double([$b yMin]) / $units}]
  set xh [expr {double([$b xMax]) / $units}]
  set yh [expr {double([$b yMax]) / $units}]
  foreach keepout $keepouts {
    lassign $keepout macro kxl kyl kxh kyh
    if {$xl < $kxh && $kxl < $xh && $yl < $kyh && $kyl < $yh} {
      incr crowded
      if {$crowded <= 5} {
        fail "[$cell getName] stands within $::acq_halo um of $macro"
      }
    }
  }
  if {[regexp {^u_lane(\d+)\.} [$cell getName] -> lane] && [info exists slice($lane)]} {
    incr members($lane)
    lassign $slice($lane) west east
    if {$xl < $west - $epsilon || $xh > $east + $epsilon} {
      incr outside($lane)
    }
  }
}
if {$crowded == 0} {
  pass "keep-outs: no cell within $::acq_halo um of a macro"
} elseif {$crowded > 5} {
  fail "keep-outs: $crowded cells within $::acq_halo um of a macro"
}
for {set lane 0} {$lane < $::acq_lane_count} {incr lane} {
  if {$members($lane) == 0 || $outside($lane) > 0} {
    fail "lane $lane: $outside($lane) of $members($lane) cells outside its slice"
  }
}
pass "lane regions checked"

# PINS
proc edge_of {bterm} {
  global die_xl die_yl die_xh die_yh epsilon
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      set xl [acq_microns [$shape xMin]]
      set yl [acq_microns [$shape yMin]]
      set xh [acq_microns [$shape xMax]]
      set yh [acq_microns [$shape yMax]]
      if {abs($yh - $die_yh) < $epsilon} { return [list north $layer [expr {($xl + $xh) / 2}]] }
      if {abs($yl - $die_yl) < $epsilon} { return [list south $layer [expr {($xl + $xh) / 2}]] }
      if {abs($xl - $die_xl) < $epsilon} { return [list west $layer [expr {($yl + $yh) / 2}]] }
      if {abs($xh - $die_xh) < $epsilon} { return [list east $layer [expr {($yl + $yh) / 2}]] }
    }
  }
  return [list none none 0]
}
set sides {
  north M5 {sample_data* sample_valid fe_clk fe_rst_n}
  south M5 {res_* core_clk core_rst_n scan_en scan_in* scan_out*}
  west M4 {ring_in_* ring_clk ring_rst_n}
  east M4 {ring_out_*}
}
lassign [acq_centre_span] centre_west centre_east
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set expected ""
  foreach {side layer patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected [list $side $layer]
      }
    }
  }
  lassign [edge_of $bterm] side layer position
  if {$expected eq ""} {
    fail "pin $name has no side in the interface tables"
  } elseif {[list $side $layer] ne $expected} {
    fail "pin $name is on the $side edge on $layer, not on the [lindex $expected 0] edge on [lindex $expected 1]"
  } elseif {$side in {north south} && ($position < $centre_west || $position > $centre_east)} {
    fail "pin $name lies outside the centre column"
  }
  incr checked
}
pass "pins checked: $checked"

# SUPPLY PINS
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  set layers {}
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
  }
  if {[lsort -unique $layers] ne "M9"} {
    fail "supply pins of $net are on {[lsort -unique $layers]}, not on M9"
  } else {
    pass "supply pins of $net on M9"
  }
}

# ROUTING LAYERS
set top [[$tech findLayer M7] getRoutingLevel]
set bottom [[$tech findLayer M1] getRoutingLevel]
foreach {name limit} [list MIN_ROUTING_LAYER $bottom MAX_ROUTING_LAYER $top] {
  set layer [$tech findLayer $::env($name)]
  if {$layer eq "NULL" || [$layer getRoutingLevel] < $bottom || [$layer getRoutingLevel] > $top} {
    fail "$name is $::env($name); signals must stay on M1 to M7"
  }
}
set high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top} {
      incr high
      break
    }
  }
}
if {$high} {
  fail "$high signal nets are routed above M7"
} else {
  pass "routing layers: $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) set, no signal wire above M7"
}

# SCAN
set plain 0
set scan_flops 0
foreach cell $cells {
  set master [[$cell getMaster] getName]
  if {[string match DFFHQN* $master] || [string match DFFHQx* $master]} {
    incr plain
  } elseif {[string match SDF* $master]} {
    incr scan_flops
  }
}
if {$plain} {
  fail "scan: $plain flops without a scan input"
} else {
  pass "scan: $scan_flops scan flops, none left plain"
}

# A chain runs from a scan_in port through SI and QN pins, lockup latches and buffers, to a scan_out port.
# The output net of a buffer or inverter, else nothing.
proc single_output {cell} {
  set master [$cell getMaster]
  if {[$master isSequential]} {
    return {}
  }
  set inputs 0
  set output {}
  foreach iterm [$cell getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  expr {$inputs == 1 && $output ne "NULL" ? $output : {}}
}
set lengths {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set net [$bterm getNet]
  set length 0
  set seen {}
  while {$net ne "NULL" && [llength $seen] < 100000} {
    set next "NULL"
    set through "NULL"
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set cell [$iterm getInst]
      if {$pin eq "SI" && $cell ni $seen} {
        set next $iterm
        break
      }
      if {[$iterm isInputSignal] && [string match DLL* [[$cell getMaster] getName]]} {
        set through [[$cell findITerm Q] getNet]
      } elseif {[$iterm isInputSignal] && [llength [single_output $cell]]} {
        set through [single_output $cell]
      }
    }
    if {$next eq "NULL" && $through ne "NULL" && $through ne $net} {
      set net $through
      continue
    }
    if {$next eq "NULL"} break
    set flop [$next getInst]
    lappend seen $flop
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {$length} {
    lappend lengths $length
  }
}
if {![llength $lengths]} {
  pass "scan chains: not stitched yet"
} else {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {[llength $lengths] != 12 || $shortest < 0.95 * $longest} {
    fail "scan chains: [llength $lengths] chains of $shortest to $longest flops, expected 12 within 5%"
  } else {
    pass "scan chains: 12 of $shortest to $longest flops"
  }
}

puts "check_floorplan: $failures failed"
exit [expr {$failures ? 1 : 0}]
