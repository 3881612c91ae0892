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

set block [ord::get_db_block]
set report [open $::env(REPORT_FILE) w]

proc note {text} {
  global report
  puts $text
  puts $report $text
  flush $report
}

# PARASITICS
source $::env(KIT_DIR)/setRC.tcl
source $::env(LAYER_RC_TCL)
define_process_corner -ext_model_index 0 X

proc extract {} {
  extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules -for_timing
}

proc slacks {stage} {
  note [format "%-28s setup %8.1f ps  hold %8.1f ps  setup TNS %10.1f ps" $stage \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
}

extract
slacks "base"

# STARTING STATE
# Masters, places and orientations of every instance, compared at the end.
foreach inst [$block getInsts] {
  set start([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# NETS OF THE BASE
# Found in the base netlist. The readout decode is an AND4 of valid-and-idle, the three code bits and nothing
# else, so gating its code[2] input gates the decode and leaves its long net to the five loads as it is. The
# rejected flag's next state is an AO33 whose A2 input is the busy term, which widens to busy or early readout.
# Every net that the patch touches is wired on M4 or below in the base.
proc base_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "net $name is not in the base"
  }
  return $net
}

proc base_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "instance $name is not in the base"
  }
  return $inst
}

set code0 [base_net _3123_]
set code1 [base_net _2969_]
set code2 [base_net _3033_]
set valid_idle [base_net u_pass_seq._0157_]
set snap_busy [base_net _2796_]
set reset_n [base_net net5840]
set clock [base_net clknet_leaf_45_core_clk]
set scan_enable [base_net net762]
set decode [base_inst u_pass_seq._2110_]
set reject_next [base_inst u_pass_seq._2850_]
set chain_next [base_inst {u_pass_seq.thresh_k_q[4]$_DFFE_PP_}]

# SPARES
set cluster mouth1e
set flop [base_inst spare_${cluster}_sdfh_0]
set arm_gate [base_inst spare_${cluster}_oai21_0]
set code_gate [base_inst spare_${cluster}_and2_0]
set early_gate [base_inst spare_${cluster}_xor2_0]
set low_gate [base_inst spare_${cluster}_nor2_0]
set refuse_gate [base_inst spare_${cluster}_nand2_0]
set reject_gate [base_inst spare_${cluster}_nand2_1]
set spares [list $flop $arm_gate $code_gate $early_gate $low_gate $refuse_gate $reject_gate]

global_route -start_incremental

# Every input of a taken spare leaves its tie first.
set touched {}
foreach inst $spares {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
    $iterm disconnect
  }
}

proc join_pin {inst pin net} {
  global touched
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] $net
}

proc new_net {name} {
  global touched
  set net [odb::dbNet_create [ord::get_db_block] $name]
  dict set touched $name $net
  return $net
}

# FLAG REGISTER
# D = !((armed | snap_busy) & reset_n), so QN is map_armed_q: set while a snapshot runs, cleared by the core reset.
set armed [new_net u_pass_seq.map_armed]
set armed_next_n [new_net u_pass_seq.map_armed_next_n]
join_pin $flop QN $armed
join_pin $flop D $armed_next_n
join_pin $flop CLK $clock
join_pin $flop SE $scan_enable
join_pin $arm_gate A1 $armed
join_pin $arm_gate A2 $snap_busy
join_pin $arm_gate B $reset_n
join_pin $arm_gate Y $armed_next_n

# SCAN CHAIN
# The flop goes into the chain just ahead of thresh_k_q[4], on its clock leaf and scan enable.
set chain_previous [[$chain_next findITerm SI] getNet]
join_pin $flop SI $chain_previous
join_pin $chain_next SI $armed

# READOUT DECODE
set code2_armed [new_net u_pass_seq.readout_code2_armed]
join_pin $code_gate A $code2
join_pin $code_gate B $armed
join_pin $code_gate Y $code2_armed
join_pin $decode C $code2_armed

# REFUSED READOUT
# code2 & !armed is code2 ^ (code2 & armed). The busy input of the rejected flag's next state becomes
# !(valid & idle & !(readout code & !armed)), which under the AO33's own valid term is busy or early readout.
set code2_early [new_net u_pass_seq.readout_code2_early]
set code_low [new_net u_pass_seq.readout_code_low]
set early_n [new_net u_pass_seq.readout_early_n]
set busy_or_early [new_net u_pass_seq.reject_busy_or_early]
join_pin $early_gate A $code2
join_pin $early_gate B $code2_armed
join_pin $early_gate Y $code2_early
join_pin $low_gate A $code0
join_pin $low_gate B $code1
join_pin $low_gate Y $code_low
join_pin $refuse_gate A $code_low
join_pin $refuse_gate B $code2_early
join_pin $refuse_gate Y $early_n
join_pin $reject_gate A $valid_idle
join_pin $reject_gate B $early_n
join_pin $reject_gate Y $busy_or_early
join_pin $reject_next A2 $busy_or_early

# The gates are held as before. The flop is left free, as in the base, since the clock tree step stops on a
# dont_touch flop.
foreach inst [lrange $spares 1 end] {
  $inst setDoNotTouch 1
}
set used [lmap inst $spares { $inst getName }]
note "spares used: [join $used {, }]"
if {[lsort $used] ne [lsort $::env(SPARES_USED)]} {
  error "the spares used are not those that the Makefile names: $::env(SPARES_USED)"
}

# ROUTING
# Only the touched nets lose their wires, the freed ties among them.
foreach name [lsort [dict keys $touched]] {
  set wire [[dict get $touched $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
note "nets routed again: [join [lsort [dict keys $touched]] {, }]"

# Every touched net was wired on M4 or below in the base, so its new wires must stay there too, and M5 to M9
# keep their masks. The router's hook holds them there. The detailed router keeps its full range, since a
# lower top layer would route every net above it again.
if {[info exists ::env(ROUTING_HOOK)] && $::env(ROUTING_HOOK) ne ""} {
  source $::env(ROUTING_HOOK)
}
global_route -end_incremental

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 20 -verbose 1 \
  -output_drc $::env(DRC_REPORT)

# NOTHING PLACED
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists start($name)] \
      || $start($name) ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    note "instance $name changed"
    incr changed
  }
}
if {$changed || [llength [$block getInsts]] != [array size start]} {
  error "the patch changed $changed instances"
}

extract
slacks "patched and routed"

# PATHS THROUGH THE PATCH
# Worst setup and hold slack through each net that the patch made or extended, with its routed length.
proc through {net delay} {
  set ends [find_timing_paths -through [get_nets $net] -path_delay $delay -group_path_count 1]
  if {![llength $ends]} {
    return "      none"
  }
  set slack [get_property [lindex $ends 0] slack]
  if {$slack < 0} {
    global failing
    incr failing
  }
  return [format "%7.1f ps" $slack]
}

set failing 0

foreach name [lsort [dict keys $touched]] {
  if {[string match spare_* $name]} continue
  set wire [[$block findNet $name] getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double([$block getDbUnitsPerMicron])}]
  note [format "%-36s %6.1f um  setup %s  hold %s" $name $length [through $name max] [through $name min]]
}
close $report
if {$failing} {
  error "$failing paths through the patch fail"
}

write_db $::env(RESULT)
