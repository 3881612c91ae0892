# RAM CLOCK GATES
# Each RAM's clock gate joins the tree of its own clock at the register leaf whose driver stands nearest it.
set block [ord::get_db_block]
foreach ram $::ram_clocks {
  lassign $ram name root_name
  set pin [[$block findInst $name] findITerm CLK]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Leaf nets: those that reach register clock pins, found through the tree's buffers and inverters
  set leaves {}
  set pending [list [$block findNet $root_name]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }

  set nearest ""
  foreach net $leaves {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set best $distance
      set nearest $net
    }
  }
  if {$nearest eq ""} {
    error "RAM clocks: no leaf net of $root_name reaches registers for $name"
  }
  # The gate joins the net above the leaf's buffer, so that its own delay takes the place of the buffer's
  set driver [[$nearest getFirstOutput] getInst]
  set net $nearest
  if {[regexp {^BUF} [[$driver getMaster] getName]]} {
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set net [$input getNet]
      }
    }
  }
  $pin connect $net
  puts [format "RAM clocks: %s on %s, above leaf %s %.1f um away" $name [$net getName] [$nearest getName] \
    [expr {double($best) / [$block getDbUnitsPerMicron]}]]
}

# TIMING REPAIR
# Port budgets count from the registers' mean clock arrival, which is known only once the trees stand, so the
# constraints are read again before setup and hold are repaired at both corners.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# SHIFT PATHS
# From here on the repair sees scan_en free, as in shift, so that the enable's buffer tree is held to the slew
# limit, and the chain inputs at the tester's earliest time, so that the first flops get hold buffers. The
# setup of the chain inputs and the chain outputs belong to shift alone. The written constraints carry this to
# routing.
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -from [get_ports scan_in*]
set_false_path -setup -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_in*]

estimate_parasitics -placement
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
