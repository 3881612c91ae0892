read_db $::env(DATABASE)
set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc area_of {master} {
  global units
  expr {double([$master getWidth]) * [$master getHeight] / $units / $units}
}

# SYNTHESIZED AREA
# Cell and macro areas of the synthesized netlist, taken from the same LEF views as the layout.
set text [read [open $::env(SYNTH_NETLIST)]]
set synth_cells 0.0
set synth_macros 0.0
set instances 0
foreach {line master} [regexp -all -line -inline {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?\S+\s*\($} $text] {
  if {$master eq "module"} continue
  set lef [$db findMaster $master]
  if {$lef eq "NULL"} {
    puts "FAIL $master in the synthesized netlist has no LEF view"
    exit 1
  }
  if {[$lef isBlock]} {
    set synth_macros [expr {$synth_macros + [area_of $lef]}]
  } else {
    set synth_cells [expr {$synth_cells + [area_of $lef]}]
  }
  incr instances
}
if {$instances == 0} {
  puts "FAIL no instances in $::env(SYNTH_NETLIST)"
  exit 1
}

# OUTLINE
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {double([$core dx]) / $units}]
set core_height [expr {double([$core dy]) / $units}]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $units}]
set target $::env(UTILIZATION_PCT)
set start [expr {100.0 * ($synth_cells + $synth_macros) / ($core_width * $core_height)}]

# The outline keeps its aspect ratio and rounds its height up to whole rows, so it must be the smallest such
# outline that holds the synthesized netlist at the target: one row less would go over it.
set smaller [expr {100.0 * ($synth_cells + $synth_macros) / \
  (($core_width - $::env(ASPECT) * $row_height) * ($core_height - $row_height))}]
puts [format "synthesized: %d instances, cells %.1f um2, macros %.1f um2" $instances $synth_cells $synth_macros]
puts [format "core %.3f x %.3f um: starting utilization %.2f%%, %.2f%% with one row less" \
  $core_width $core_height $start $smaller]

# PLACED AREA
set placed_cells 0.0
set taps 0.0
set macros 0.0
set spares 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]]} {
    set spares [expr {$spares + [area_of $master]}]
  }
  if {[$master isBlock]} {
    set macros [expr {$macros + [area_of $master]}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set taps [expr {$taps + [area_of $master]}]
  } elseif {[$master getType] ne "CORE_SPACER" && ![$master isFiller]} {
    set placed_cells [expr {$placed_cells + [area_of $master]}]
  }
}
set placed [expr {100.0 * ($placed_cells + $taps + $macros) / ($core_width * $core_height)}]
puts [format "placed: cells %.1f um2 (%+.1f%% on synthesis), taps %.1f um2, macros %.1f um2, utilization %.2f%%" \
  $placed_cells [expr {100.0 * ($placed_cells / $synth_cells - 1)}] $taps $macros $placed]
puts [format "spare cells and their ties: %.1f um2, utilization %.2f%% without them" $spares \
  [expr {100.0 * ($placed_cells - $spares + $taps + $macros) / ($core_width * $core_height)}]]

set failed 0
if {abs($macros - $synth_macros) > 0.01} {
  puts [format "FAIL macros of %.1f um2 placed, %.1f um2 synthesized" $macros $synth_macros]
  set failed 1
}
# The outline was set at the RTL freeze of release 1.0 and is kept, so a netlist that has since become smaller
# only reports the outline that it would need now.
set text [format "starting utilization %.2f%% for a target of %s%%, placed %.2f%%" $start $target $placed]
if {$start > $target} {
  puts "FAIL $text"
  exit 1
}
if {$smaller <= $target} {
  puts [format "note: the outline of the freeze is kept; %.2f%% with one row less would also hold the target" $smaller]
}
if {$failed} {
  exit 1
}
puts "pass $text"
