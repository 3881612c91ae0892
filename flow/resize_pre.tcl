# SCAN CHAINS, THEN SPARE CELLS
if {$::env(SCAN_STITCH) ne "0"} {
  source [file join [file dirname [info script]] scan_stitch.tcl]
}
source [file join [file dirname [info script]] spares.tcl]
