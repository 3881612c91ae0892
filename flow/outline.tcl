source [file join [file dirname [info script]] geometry.tcl]

# The floorplan's timing repair runs before the flow bars the platform's don't-use cells.
set_dont_use $::env(DONT_USE_CELLS)

# NETLIST AREA
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[acq_microns [$master getWidth]] * [acq_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# The die is six times as wide as it is high, and its core must hold cells and macros at the target utilization.
# With height h, margin m and aspect a, the core is (a h - 2m)(h - 2m), solved for h and rounded up to whole rows.
set core_area [expr {($cell_area + $macro_area) / $::acq_utilization}]
set a $::acq_aspect
set m $::acq_margin
set b [expr {2 * $m * ($a + 1)}]
set height [expr {($b + sqrt($b * $b - 4 * $a * (4 * $m * $m - $core_area))) / (2 * $a)}]
set needed_rows [expr {int(ceil(($height - 2 * $m) / $::acq_row - 1e-6))}]

# The core was frozen with the RTL of release 1.0 at 300 rows, and the neighbours fix the height, so a smaller
# netlist keeps it. A netlist that needs more rows has outgrown the outline and stops here.
set frozen_rows 300
if {$needed_rows > $frozen_rows} {
  error [format "Outline: the netlist needs %d rows at %.0f%% utilization, over the %d frozen" \
    $needed_rows [expr {100 * $::acq_utilization}] $frozen_rows]
}
set core_height [expr {$frozen_rows * $::acq_row}]
set height [expr {$core_height + 2 * $m}]
set width [expr {$a * $height}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $m $m [expr {$width - $m}] [expr {$height - $m}]]

puts [format "Outline: cells %.1f um2, macros %.1f um2, %d rows needed, die %.3f x %.3f um, core %s" \
  $cell_area $macro_area $needed_rows $width $height $::env(CORE_AREA)]
