# LANE CELLS
# Buffers that placement and repair add join no region, and the placer keeps them out of the lane slices, up to
# 160 um from the lane that they serve. Each cell outside the regions whose signal pins all meet cells of one
# region (a lane's or detection's) joins it, at the centre of those cells, and detailed placement then legalizes it.
set block [ord::get_db_block]
set joined 0
foreach inst [$block getInsts] {
  if {[$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
  set regions {}
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getBTerms]]} {
      lappend regions none
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} continue
      set region [$neighbour getRegion]
      lappend regions [expr {$region eq "NULL" ? "none" : [$region getName]}]
      lassign [$neighbour getLocation] nx ny
      incr x $nx
      incr y $ny
      incr count
    }
  }
  set regions [lsort -unique $regions]
  if {$count == 0 || [llength $regions] != 1 || $regions eq "none"} continue
  [$block findRegion $regions] addInst $inst
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  incr joined
}
puts "Lane cells: $joined cells joined the region of the cells that they serve"
