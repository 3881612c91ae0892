# KIT-UPDATE ECO
# The frozen, routed database with the updated kit: every banned cell is swapped, timing is repaired with the
# raised wire capacitance, and only what changed is placed and routed again. Macros, pins and outline stay.

# LIBRARIES AND DATABASE
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(DATABASE)
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]
set report [open $::env(REPORT_FILE) w]

proc note {text} {
  global report
  puts $text
  puts $report $text
  flush $report
}

# PARASITICS
# The updated layer RC and extraction rules, read again after each change of the wires.
source $::env(KIT_DIR)/setRC.tcl
source $::env(LAYER_RC_TCL)

proc extract {} {
  extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules -for_timing
}

proc slacks {stage} {
  note [format "%-28s setup %8.1f ps  hold %8.1f ps  setup TNS %10.1f ps" $stage \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
}

define_process_corner -ext_model_index 0 X
extract
slacks "frozen, updated kit"

# STARTING STATE
# Masters, places and orientations of every instance, to find what the ECO changed.
foreach inst [$block getInsts] {
  set start([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set banned {}
foreach name [split [string trim [read [open $::env(KIT_DIR)/banned.txt]]] "\n"] {
  dict set banned $name 1
}

remove_fillers
global_route -start_incremental

# SWAPS IN PLACE
# Each banned flop takes its RVT twin and each banned SLVT adder or majority cell its LVT twin. Both have the
# same footprint and pins, so the wires stay.
proc twin {name flavour} {
  regsub {_ASAP7_75t_[A-Z]+$} $name "_ASAP7_75t_$flavour" twin
  return $twin
}

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $banned $name]} continue
  if {[regexp {^(DFF|SDF)} $name]} {
    set master [$db findMaster [twin $name R]]
  } else {
    set master [$db findMaster [twin $name L]]
  }
  if {$master eq "NULL"} {
    error "ECO: no twin for $name"
  }
  $inst swapMaster $master
  incr swapped
}
note "swapped in place: $swapped"
slacks "after the swaps"

# STRONGER FLOPS
# A flop that starts or ends a path within the repair's setup margin after its swap takes the LVT x2 drive
# instead, which is wider and is legalized nearby. Every path into an endpoint counts, not only its worst, since
# on the carry chains each start flop of an adder is within a few ps of the others, and the adders' full adders
# come in one drive only, so that repair cannot make up for a slow flop. The reset synchronizers' flop has no x2
# and stays RVT.
set upsized 0
for {set round 1} {$round <= 5} {incr round} {
  set flops {}
  foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 10 -slack_max 25] {
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {$inst eq "NULL"} continue
      if {[regexp {^(DFFHQN|DFFLQN|SDFH|SDFL)x1_ASAP7_75t_R$} [[$inst getMaster] getName]]} {
        dict set flops [$inst getName] $inst
      }
    }
  }
  if {![dict size $flops]} break
  dict for {name inst} $flops {
    regsub {x1_ASAP7_75t_R$} [[$inst getMaster] getName] {x2_ASAP7_75t_L} stronger
    $inst swapMaster [$db findMaster $stronger]
    incr upsized
  }
  note "round $round: [dict size $flops] flops to LVT x2"
}
note "flops at LVT x2: $upsized"
slacks "after the stronger flops"

# TIMING REPAIR
# The margins are those of the frozen level's repair, less what routing is seen to take back. On the carry
# chains the repair weighs one percent of the period against 2.6% of area and stops short, so it is told that
# area counts for little here: the ECO adds a few hundred cells to a block at 55% utilization.
set_opt_config -area_per_period 20
repair_design
repair_timing -setup -setup_margin 25
repair_timing -hold -hold_margin 20
slacks "after repair"

# LEGALIZATION
# Repair shifts a neighbour aside where it widens a cell, and has taken clock buffers off the frozen tree, by
# 0.054 um and by a row, where the cell takes the other row's orientation. Every cell that drives a clock net goes
# back to its frozen place and orientation, and only new, resized and shifted cells are legalized, beside their
# place.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isOutputSignal] && [info exists start($name)]} {
      [$iterm getInst] setOrient [lindex $start($name) 3]
      [$iterm getInst] setLocation {*}[lrange $start($name) 1 2]
    }
  }
}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists start($name)]} {
    dict set changed $name new
    continue
  }
  set master_then [$db findMaster [lindex $start($name) 0]]
  set master_now [$inst getMaster]
  if {[$master_then getWidth] != [$master_now getWidth]} {
    dict set changed $name resized
  } elseif {[$inst getPlacementStatus] eq "PLACED" && [lrange $start($name) 1 2] eq [$inst getLocation]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Anything that moved is counted as changed too.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $changed $name] || ![info exists start($name)]} continue
  if {[lrange $start($name) 1 2] ne [$inst getLocation]} {
    dict set changed $name moved
  }
}
set counts [dict create new 0 resized 0 moved 0]
dict for {name kind} $changed {
  dict incr counts $kind
}
note "instances new [dict get $counts new], resized [dict get $counts resized], moved [dict get $counts moved]"

# ROUTING
# Every signal net on a changed instance loses its wires and is routed again.
set nets {}
dict for {name kind} $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set nets [$net getName] $net
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
note "nets routed again: [dict size $nets]"

global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 20 -verbose 1 \
  -output_drc $::env(DRC_REPORT)

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract
slacks "routed"
close $report

write_db $::env(RESULT)
