# SCAN CHAINS
# Twelve chains of equal length, stitched by location after global placement. The core_clk flops are taken in
# columns 10 um wide, up one column and down the next, and cut into the chains. The few fe_clk and ring_clk
# flops go into the chain that passes where they stand, as one run each, away from its ends. A chain thus
# starts and ends on core_clk and only passes between core_clk and one other clock, crossings that the
# constraints already bound, with a lockup latch on the earlier flop's clock. The scan flops have only QN, so
# each stage inverts the shifted data.
source [file join [file dirname [info script]] geometry.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 12
set column_width [acq_dbu 10.0]
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]

# FLOPS BY CLOCK
foreach clock {core_clk fe_clk ring_clk} {
  set flops($clock) {}
}
foreach pin [get_pins -hierarchical */CLK] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [lindex [lmap reaching [get_property $pin clocks] { get_name $reaching }] 0]
  lassign [$inst getLocation] x y
  set column [expr {$x / $column_width}]
  lappend flops($clock) [list $column [expr {$column % 2 ? -$y : $y}] $inst $x]
}
foreach clock {core_clk fe_clk ring_clk} {
  set flops($clock) [lsort -integer -index 0 [lsort -integer -index 1 $flops($clock)]]
}
set total [expr {[llength $flops(core_clk)] + [llength $flops(fe_clk)] + [llength $flops(ring_clk)]}]
puts "Scan stitch: $total flops in $chain_count chains"

# CHAIN OF EACH OTHER CLOCK
# The chain whose share of the core order holds the core flop nearest the group's mean x.
foreach clock {fe_clk ring_clk} {
  set host($clock) -1
  if {![llength $flops($clock)]} continue
  set mean [expr {[tcl::mathop::+ {*}[lmap flop $flops($clock) { lindex $flop 3 }]] / [llength $flops($clock)]}]
  set best ""
  set index 0
  foreach flop $flops(core_clk) {
    set distance [expr {abs([lindex $flop 3] - $mean)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $index
    }
    incr index
  }
  set host($clock) [expr {$nearest * $chain_count / [llength $flops(core_clk)]}]
}

# ORDER OF EACH CHAIN
set order {}
set taken 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {($chain + 1) * $total / $chain_count - $chain * $total / $chain_count}]
  set guests {}
  foreach clock {fe_clk ring_clk} {
    if {$host($clock) == $chain} {
      lappend guests $clock
      incr length -[llength $flops($clock)]
    }
  }
  set members [lmap flop [lrange $flops(core_clk) $taken [expr {$taken + $length - 1}]] { list core_clk [lindex $flop 2] }]
  incr taken $length
  foreach clock $guests {
    set mean [expr {[tcl::mathop::+ {*}[lmap flop $flops($clock) { lindex $flop 3 }]] / [llength $flops($clock)]}]
    set at 1
    set best ""
    for {set index 1} {$index < [llength $members]} {incr index} {
      lassign [[lindex $members $index 1] getLocation] x
      if {$best eq "" || abs($x - $mean) < $best} {
        set best [expr {abs($x - $mean)}]
        set at $index
      }
    }
    set members [linsert $members $at {*}[lmap flop $flops($clock) { list $clock [lindex $flop 2] }]]
  }

  # No run of one clock may end on the first stage of a synchronizer, which would then also feed a lockup
  # latch or the chain's output. Such a flop trades places with the nearest other flop of its run.
  for {set index 0} {$index < [llength $members]} {incr index} {
    lassign [lindex $members $index] clock flop
    set next [lindex $members [expr {$index + 1}] 0]
    if {$next eq $clock || ![string match *meta_q* [$flop getName]]} continue
    for {set other [expr {$index - 1}]} {$other >= 0} {incr other -1} {
      lassign [lindex $members $other] other_clock other_flop
      if {$other_clock ne $clock} break
      if {![string match *meta_q* [$other_flop getName]]} {
        set members [lreplace [lreplace $members $other $other [lindex $members $index]] $index $index [lindex $members $other]]
        break
      }
    }
  }
  lappend order $members
}

# PORT NETS
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# An output that the RTL ties low loses its tie cell, once nothing else uses the cell.
proc free_output {name} {
  set net [port_net $name]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set tie [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach pin [$tie getITerms] {
      if {[$pin getSigType] eq "SIGNAL" && [$pin getNet] ne "NULL"} {
        incr used
      }
    }
    if {!$used} {
      odb::dbInst_destroy $tie
    }
  }
  return $net
}

# CHAINS
set latches 0
set chain 0
foreach members $order {
  set net [port_net "scan_in\[$chain\]"]

  # The flow buffered the ports before the chains existed, so each chain input gets its buffer here.
  set port_box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "scan_in_buffer_${chain}_y"]
  [$buffer findITerm Y] connect $net
  $buffer setLocation [$port_box xMin] [$port_box yMin]
  $buffer setPlacementStatus PLACED

  set previous_clock ""
  set previous_flop ""
  set index 0
  foreach member $members {
    lassign $member clock flop
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$index"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_${chain}_${index}_q"]
      [$latch findITerm Q] connect $net
      $latch setLocation {*}[$flop getLocation]
      $latch setPlacementStatus PLACED
      incr latches
    }
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$flop findITerm QN] getNet]
    set previous_clock $clock
    set previous_flop $flop
    incr index
  }

  # The last flops have no reset, so the output is gated by scan_en and stays low in functional mode. A buffer
  # then drives the port.
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect [[$previous_flop findITerm SE] getNet]
  set net [odb::dbNet_create $block "scan_out_gate_${chain}_y"]
  [$gate findITerm Y] connect $net
  $gate setLocation {*}[$previous_flop getLocation]
  $gate setPlacementStatus PLACED

  set output [free_output "scan_out\[$chain\]"]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set port_box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
  $buffer setLocation [$port_box xMin] [$port_box yMin]
  $buffer setPlacementStatus PLACED
  incr chain
}
puts "Scan stitch: $latches lockup latches"

# New latches and buffers take their supplies by the grid's rules.
global_connect
