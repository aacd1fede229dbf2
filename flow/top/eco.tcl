# bfc_top timing ECO on the routed database: extracted timing, repair, reroute of the touched nets

set level bfc_top
source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/corners.tcl
set stage_dir $build_dir/top
set corners {SS FF}
open_built_stage $stage_dir/route.odb $corners
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The repair works on extracted wires, the same extraction as the final stage.
proc extracted_timing {} {
  global platform stage_dir
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $stage_dir/eco_in.spef
  read_spef $stage_dir/eco_in.spef
}
extracted_timing
report_corners eco_in $corners

# Margins of 5 ps for hold and 12 for setup. With 2 ps of hold, sign-off read
# +2.1 ps on shift hops in a trial, under the +2.7 ps that flat timing had
# across both levels on t24, and setup stays above the top's slack on t25.
set setup_margin 12.0
set hold_margin 5.0

# input hold against an early arrival
# Sign-off places the port budgets on one register near the mean clock
# arrival, chosen over its own corners and extraction, and that register can
# stand well ahead of the mean at FF. In a trial run it read the hold of
# exp_ready at -2e-6 ns where this session read +5.4 ps. For the repair the
# inputs on clk are therefore also timed as if launched 15 ps ahead of the
# mean at FF, from the register nearest that mean. The final stage reads the
# constraints as they are.
set fast_arrivals [dict get [::clock_arrival::sinks clk] FF]
set fast_mean [expr {[tcl::mathop::+ {*}[dict values $fast_arrivals]] / [dict size $fast_arrivals]}]
set mean_register {}
set mean_gap 1e9
dict for {pin arrival} $fast_arrivals {
  set gap [expr {abs($arrival - $fast_mean)}]
  if {$gap < $mean_gap} {
    set mean_register $pin
    set mean_gap $gap
  }
}
set early_delay [expr {$fast_mean - 15.0 - [dict get $fast_arrivals $mean_register]}]
set clock_inputs [concat [get_ports rec_*] [get_ports exp_ready] [get_ports scan_en] \
  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}] \
  [get_ports {scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]]
set_input_delay -clock clk -min $early_delay -add_delay -reference_pin $mean_register $clock_inputs
puts [format "eco: inputs on clk also timed for hold from %.1f ps at FF, 15 ps ahead of the mean" [expr {$fast_mean - 15.0}]]
set setup_before [corner_slack SS max]
set hold_before [corner_slack FF min]

# placement before repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# port registers near the mean clock arrival
# A register on a port path is timed against the registers' mean clock
# arrival, and sign-off allows it 5% of the period (37 ps) from that mean at
# each corner. Those that the tree reaches more than 25 ps early at SS get a
# clock buffer of their own, about 15 ps, next to them. In t23 the record
# input's valid register stood 38.7 ps early.
set port_skew_ps 25.0
set clock_buffer BUFx2_ASAP7_75t_L
set arrivals [dict get [::clock_arrival::sinks clk] SS]
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
set arrival_of {}
dict for {pin time} $arrivals {
  dict set arrival_of [get_full_name $pin] $time
}
set port_registers {}
foreach pin [concat [get_fanout -from [get_ports {rec_* exp_ready}] -endpoints_only] \
               [get_fanin -to [get_ports {res_* exp_valid exp_data*}] -startpoints_only]] {
  set inst [$pin instance]
  if {$inst ne "NULL" && $inst ne ""} {
    dict set port_registers [get_full_name $inst] 1
  }
}
set delayed {}
foreach name [dict keys $port_registers] {
  set clock_pin "$name/CLK"
  if {![dict exists $arrival_of $clock_pin]} {
    continue
  }
  if {$mean - [dict get $arrival_of $clock_pin] > $port_skew_ps} {
    lappend delayed $clock_pin
  }
}
set port_clock_nets {}
foreach clock_pin $delayed {
  set inst [$block findInst [file dirname $clock_pin]]
  set origin [$inst getLocation]
  set buffer [insert_buffer -buffer_cell $clock_buffer -load_pins [list $clock_pin] \
    -location [list [expr {[lindex $origin 0] / double($dbu)}] [expr {[lindex $origin 1] / double($dbu)}]] \
    -buffer_name port_clock -net_name port_clock]
  foreach iterm [[$block findInst [get_full_name $buffer]] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend port_clock_nets [$net getName]
    }
  }
}
puts [format "eco: %d of %d port registers more than %.0f ps ahead of the mean clock arrival (%.1f ps) get a clock buffer" \
  [llength $delayed] [dict size $port_registers] $port_skew_ps $mean]

if {$setup_before >= $setup_margin && $hold_before >= $hold_margin && ![llength $delayed]} {
  puts "eco: setup $setup_before ps and hold $hold_before ps meet the margins, nothing to repair"
  write_db $stage_dir/eco.odb
  exit
}

# Only new and resized cells may move: every other cell is locked while the
# legalizer runs.
remove_fillers

global_route -start_incremental

# Hold buffers that setup can no longer afford
# Hold repair on the global routes pads ends against clock arrivals that the
# final tree no longer has. Where such buffers sit on a path that misses setup
# and the path's hold slack is ample, they are taken out, each counted at
# 12 ps of hold, before setup is repaired.
set hold_buffer_ps 12.0
set spare_hold_ps 10.0
set taken {}
set merged_nets {}
foreach path [find_timing_paths -path_delay max -scenes SS -slack_max $setup_margin -group_path_count 1000 -endpoint_path_count 1] {
  set on_path {}
  set hold_slack 1e9
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set inst [$pin instance]
    if {$inst eq "NULL" || $inst eq ""} {
      continue
    }
    set name [get_full_name $inst]
    if {[string match hold* $name] && [string match BUF* [get_property $inst ref_name]] && [lsearch -exact $on_path $name] < 0} {
      lappend on_path $name
      set hold_slack [expr {min($hold_slack, [get_property [get_pins $name/Y] slack_min])}]
    }
  }
  set budget [expr {$hold_slack - $hold_margin - $spare_hold_ps}]
  foreach name $on_path {
    if {[dict exists $taken $name] || $budget < $hold_buffer_ps} {
      continue
    }
    dict set taken $name 1
    set budget [expr {$budget - $hold_buffer_ps}]
    set buffer [$block findInst $name]
    foreach iterm [$buffer getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend merged_nets [$net getName]
      }
    }
  }
}
if {[dict size $taken]} {
  remove_buffers [dict keys $taken]
}
puts "eco: [dict size $taken] hold buffers taken off paths that miss setup"

repair_timing -setup -setup_margin $setup_margin
set hold_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)/hold_repair.tcl
}
repair_timing -hold -hold_margin $hold_margin {*}$hold_options -max_buffer_percent 5
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# nets whose pins were added, resized or moved
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set removed 0
dict for {name kept} $before {
  if {[$block findInst $name] eq "NULL" && ![string match FILLER* [lindex $kept 0]]} {
    incr removed
  }
}
puts "eco: $changed cells added, resized or moved, $removed removed, [dict size $touched] nets to reroute"
foreach name [concat $merged_nets $port_clock_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# reroute
detailed_route -output_drc $stage_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
set router_violations 0
if {[file exists $stage_dir/eco_drc.rpt]} {
  set report [open $stage_dir/eco_drc.rpt]
  set router_violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
puts "eco: $router_violations router violations"
if {$router_violations} {
  error "eco: $router_violations violations left after detailed routing"
}

# fill
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

extracted_timing
report_corners eco_out $corners
write_db $stage_dir/eco.odb
