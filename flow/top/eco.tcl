# bfc_top timing ECO on the routed database: extracted timing, repair, reroute of the touched nets

set level bfc_top
source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/hub_straps.tcl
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
# The 1.45 GHz grade gives a port register more than 5 ps ahead such
# buffers, one for each 15 ps that it stands more than 5 ps ahead, up to
# three, because there the customer's fixed budgets leave its port paths
# 51 ps less of the period; in the grade's fifth top run the export port's
# fifo_ready register stood 12 ps ahead with +1.2 ps of setup and 21.6 ps of
# hold at FF. Only the export port's registers (behind exp_ready, ahead of
# exp_valid and exp_data), whose 370 ps budgets left them the least of the
# period, get them from 5 ps; the others keep the 1.35 GHz grade's 25 ps.
# Given to all 488 port registers more than 5 ps ahead, the buffers switching
# at the clock rate in the west edge site, among the record input's
# registers, took the top's VSS drop to 2.26% there, over its 2% share, in
# the grade's first whole sign-off run.
set port_skew_ps [grade_setting top_port_skew_ps]
set port_buffers_max [grade_setting top_port_clock_buffers]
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
set export_registers {}
foreach pin [concat [get_fanout -from [get_ports exp_ready] -endpoints_only] \
               [get_fanin -to [get_ports {exp_valid exp_data*}] -startpoints_only]] {
  set inst [$pin instance]
  if {$inst ne "NULL" && $inst ne ""} {
    dict set export_registers [get_full_name $inst] 1
  }
}
set delayed {}
foreach name [dict keys $port_registers] {
  set clock_pin "$name/CLK"
  if {![dict exists $arrival_of $clock_pin]} {
    continue
  }
  if {$mean - [dict get $arrival_of $clock_pin] <= $port_skew_ps} {
    continue
  }
  if {[grade_setting top_port_buffers_export_only] && ![dict exists $export_registers $name] &&
      $mean - [dict get $arrival_of $clock_pin] <= 25.0} {
    continue
  }
  lappend delayed $clock_pin
}
# At the 1.45 GHz grade the port registers that one clock net feeds share
# their buffers, placed at the registers' centre and counted from the one
# nearest the mean. Most port registers sit behind clock gate copies of 8 to
# 12 registers, and a buffer for each of them put 438 registers' buffers into
# the row gap's ends on 3e1d210 and left 517 router violations there.
set groups {}
foreach clock_pin $delayed {
  set key $clock_pin
  if {[grade_setting top_port_buffers_shared]} {
    set key [[[[$block findInst [file dirname $clock_pin]] findITerm CLK] getNet] getName]
  }
  dict lappend groups $key $clock_pin
}
set port_clock_nets {}
dict for {key pins} $groups {
  set ahead 1e9
  set x 0.0
  set y 0.0
  foreach clock_pin $pins {
    set ahead [expr {min($ahead, $mean - [dict get $arrival_of $clock_pin])}]
    set origin [[$block findInst [file dirname $clock_pin]] getLocation]
    set x [expr {$x + [lindex $origin 0] / double($dbu) / [llength $pins]}]
    set y [expr {$y + [lindex $origin 1] / double($dbu) / [llength $pins]}]
  }
  set count [expr {max(1, min($port_buffers_max, int(ceil(($ahead - 5.0) / 15.0))))}]
  for {set step 0} {$step < $count} {incr step} {
    set buffer [insert_buffer -buffer_cell $clock_buffer -load_pins $pins -location [list $x $y] \
      -buffer_name port_clock -net_name port_clock]
    foreach iterm [[$block findInst [get_full_name $buffer]] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend port_clock_nets [$net getName]
      }
    }
  }
}
puts [format "eco: %d of %d port registers more than %.0f ps ahead of the mean clock arrival (%.1f ps) get a clock buffer, in %d groups" \
  [llength $delayed] [dict size $port_registers] $port_skew_ps $mean [dict size $groups]]

# launch registers earlier
# In the 1.45 GHz grade's first top run, every clock gate enable that missed
# setup was launched by u_resolver.u_transit.candidate_valid or candidate[3],
# which see clk about 20 ps after the mean while their own inputs had 47 to
# 81 ps to spare. A register that launches paths that miss setup and
# has room on its own inputs therefore moves up its clock path, as the
# lockup latches do at the clock tree stage, by what its worst path needs and
# its inputs can give, at most the grade's limit. Its hold at FF is repaired
# below like any other. The 1.35 GHz grade moves none (limit 0).
# Up to ten paths into each failing end are read, not only its worst: in run
# g-t10 the request gate copies' worst paths came from candidate_valid, so
# candidate[3], whose own paths to the same ends missed by 19 ps, was never
# a worst path's start and kept its late clock.
proc rise_arrival {pin} {
  with_output_to_variable text {report_arrival -scene SS -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "eco: no clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}
set early_limit [grade_setting top_early_launch_ps]
set moved_launches 0
set launch_reach [expr {30 * $dbu}]
# A BUFx12 of the register's own, fed from a clock net of the tree, took 44 to
# 47 ps at SS in run g-t11 (the tree's nets there have slews of 30 to 66 ps),
# where this step had counted 25 ps: candidate[3] then came 3 ps earlier
# instead of 21.
set launch_buffer_ps 45.0
if {$early_limit > 0} {
  set worst_out [dict create]
  foreach path [find_timing_paths -path_delay max -scenes SS -slack_max 0 -group_path_count 4000 -endpoint_path_count 10 -unique_paths_to_endpoint] {
    set start [get_property $path startpoint]
    set inst [$start instance]
    if {$inst eq "NULL" || $inst eq "" || [get_property $path slack] eq ""} {
      continue
    }
    set name [get_full_name $inst]
    if {![string match SDFH* [get_property $inst ref_name]]} {
      continue
    }
    set slack [get_property $path slack]
    if {![dict exists $worst_out $name] || $slack < [dict get $worst_out $name]} {
      dict set worst_out $name $slack
    }
  }
  dict for {name slack_out} $worst_out {
    set slack_in 1e9
    foreach input {D SI} {
      set found [find_timing_paths -to [get_pins $name/$input] -path_delay max -scenes SS]
      if {[llength $found]} {
        set slack_in [expr {min($slack_in, [get_property [lindex $found 0] slack])}]
      }
    }
    set shift [expr {min($setup_margin - $slack_out, $slack_in - $setup_margin, $early_limit)}]
    if {$shift < 5.0} {
      puts [format "eco: %s launches %.1f ps, its inputs keep %.1f ps: not moved" $name $slack_out $slack_in]
      continue
    }
    set inst [$block findInst $name]
    set clock_pin [$inst findITerm CLK]
    if {[catch {rise_arrival [get_pins $name/CLK]} now]} {
      puts "eco: $name is not clocked by clk: not moved"
      continue
    }
    set target [expr {$now - $shift}]
    lassign [$inst getLocation] reg_x reg_y
    set best [$clock_pin getNet]
    set best_far 0
    set best_gap $shift
    set net $best
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set source [[[$driver getInst] findITerm A] getNet]
      set upper [$source getFirstOutput]
      if {$upper eq "NULL" || ![string match BUF* [[[$upper getInst] getMaster] getName]]} {
        break
      }
      lassign [[$upper getInst] getLocation] x y
      set far [expr {abs($x - $reg_x) + abs($y - $reg_y) > $launch_reach}]
      set upper_arrival [rise_arrival [get_pins [[$upper getInst] getName]/Y]]
      # a net within reach serves straight or through a buffer of the
      # register's own, a far one only through the buffer
      foreach buffered [expr {$far ? {1} : {0 1}}] {
        set arrival [expr {$upper_arrival + ($buffered ? $launch_buffer_ps : 0)}]
        set gap [expr {abs($arrival - $target)}]
        if {$gap < $best_gap} {
          set best $source
          set best_far $buffered
          set best_gap $gap
        }
      }
      if {$upper_arrival + $launch_buffer_ps < $target - 15.0} {
        break
      }
      set net $source
    }
    if {$best eq [$clock_pin getNet]} {
      puts [format "eco: %s launches %.1f ps, its inputs keep %.1f ps: no clock net within reach" $name $slack_out $slack_in]
      continue
    }
    lappend port_clock_nets [[$clock_pin getNet] getName] [$best getName]
    $clock_pin disconnect
    if {$best_far} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] "early_clock$moved_launches"]
      set buffered [odb::dbNet_create $block "early_clock${moved_launches}_net"]
      $buffered setSigType CLOCK
      [$buffer findITerm A] connect $best
      [$buffer findITerm Y] connect $buffered
      $buffer setLocation $reg_x $reg_y
      $buffer setPlacementStatus PLACED
      $clock_pin connect $buffered
      lappend port_clock_nets [$buffered getName]
    } else {
      $clock_pin connect $best
    }
    incr moved_launches
    puts [format "eco: %s launches %.1f ps, its inputs keep %.1f ps: clock %.1f ps, aim %.1f, now %.1f ps" \
      $name $slack_out $slack_in $now $target [rise_arrival [get_pins $name/CLK]]]
  }
}
puts "eco: $moved_launches launch registers moved up their clock path"

# The 1.45 GHz grade's M3 straps along the hub edges (hub_straps.tcl) are drawn
# ahead of this stage's detailed routing, so that stage runs at that grade
# even with nothing to repair.
set hub_straps [grade_setting top_hub_edge_straps]
if {$setup_before >= $setup_margin && $hold_before >= $hold_margin && ![llength $delayed] && !$moved_launches && !$hub_straps} {
  puts "eco: setup $setup_before ps and hold $hold_before ps meet the margins, nothing to repair"
  write_db $stage_dir/eco.odb
  exit
}

# Only new and resized cells may move: every other cell is locked while the
# legalizer runs.
remove_fillers

global_route -start_incremental

# M3 straps across the row gap's west end (1.45 GHz grade, hub_straps.tcl),
# drawn before the repairs. The cells whose pins they would block (16 on
# ccf3092's layout, DPL-0010) are legalized away first, every other cell
# held, so that the repairs below time them where they end up; their nets
# are rerouted with the others.
set gap_centres [grade_setting top_row_gap_straps]
foreach centre $gap_centres {
  lassign [row_gap_straps $block $centre] gap_x0 gap_y0 gap_x1 gap_y1
  set held {}
  set freed 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $gap_x0 && [$box xMin] < $gap_x1 && [$box yMax] > $gap_y0 && [$box yMin] < $gap_y1} {
      incr freed
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  puts "eco: row gap straps at $centre um, $freed cells under them legalized"
}

# Hold buffers that setup can no longer afford
# Hold repair on the global routes pads ends against clock arrivals that the
# final tree no longer has. Where such buffers sit on a path that misses setup
# and the path's hold slack is ample, they are taken out, each counted at
# 12 ps of hold, before setup is repaired.
# The 1.45 GHz grade takes every hold buffer off a path that misses setup,
# whatever its hold slack: the hold repair below, which may not take an end's
# setup under 10 ps, then puts the delay back on the path's short branch
# (1.45 GHz grade: clock plan, Hold repair, rule 4). In the grade's first top
# runs such buffers stood at the shared end of the export port's count and
# fifo_ready paths, 37 ps at SS, while the short branch from exp_ready joined
# two cells earlier.
set hold_buffer_ps 12.0
set spare_hold_ps 10.0
set take_all_hold [grade_setting top_eco_take_hold_buffers]
set taken {}
set merged_nets {}
foreach path [find_timing_paths -path_delay max -scenes SS -slack_max $setup_margin -group_path_count 1000 -endpoint_path_count 1] {
  if {$take_all_hold && [get_property $path slack] < 0} {
    set take_path 1
  } else {
    set take_path 0
  }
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
    if {[dict exists $taken $name] || (!$take_path && $budget < $hold_buffer_ps)} {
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

# clock gates later
# A clock gate copy's enable is checked against the gate's own clock, which
# the tree delivers ahead of the registers behind it by the gate's delay and
# the subtree below it. In run g-t12, with the shared pins, the request gate
# copies of table 1, banks 2 and 3, were clocked at 454 ps (SS, early) and
# their enables missed by up to 4.7 ps, on paths of 16 stages from the
# transit registers that repair could no longer shorten, while the
# registers behind those copies launched into the banks' request pins with
# over 300 ps to spare. A gate copy whose enable still misses the setup
# margin after the setup repair therefore gets clock buffers of its own at
# its clock pin (BUFx2, about 15 ps each at SS), as many as its enable needs,
# up to the grade's limit, and only while every path launched by the
# registers behind it keeps the margin plus 20 ps for each buffer and the
# enable's hold at FF keeps the hold margin plus 10 ps for each. The hold of the registers behind the gate is
# repaired below like any other. The 1.35 GHz grade delays none (limit 0).
# Taken ahead of the setup repair in run g-t13, the step also delayed the 30
# export port output gate copies, whose enables the repair mends, and the
# 60 buffers in the east edge site left 690 router violations. After the
# repair (g-t14) it still took those copies, at 6.6 to 7.6 ps, and the
# export data registers behind them, whose clocks the port step above sets
# against the export budgets, then missed hold at FF by 1.7 ps. A gate with
# a port register behind it is therefore left as it is.
proc gated_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pins {*}[gated_clock_pins $output]
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins [get_pins [$inst getName]/CLK]
    }
  }
  return $pins
}
set gate_limit [grade_setting top_gate_clock_delay_ps]
set gate_buffer_ps 15.0
set delayed_gates 0
if {$gate_limit > 0} {
  set gate_need [dict create]
  foreach path [find_timing_paths -path_delay max -scenes SS -slack_max $setup_margin -group_path_count 2000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    set inst [$end instance]
    if {$inst eq "NULL" || $inst eq "" || ![string match ICG* [get_property $inst ref_name]] ||
        [get_property $end lib_pin_name] ne "ENA"} {
      continue
    }
    set name [get_full_name $inst]
    set slack [get_property $path slack]
    if {![dict exists $gate_need $name] || $slack < [dict get $gate_need $name]} {
      dict set gate_need $name $slack
    }
  }
  dict for {name enable_slack} $gate_need {
    set inst [$block findInst $name]
    set behind [gated_clock_pins [[$inst findITerm GCLK] getNet]]
    set port_behind 0
    foreach pin $behind {
      if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
        incr port_behind
      }
    }
    if {$port_behind} {
      puts [format "eco: gate %s enable %.1f ps: %d port registers behind it, not delayed" $name $enable_slack $port_behind]
      continue
    }
    set launch_slack 1e9
    if {[llength $behind]} {
      set found [find_timing_paths -path_delay max -scenes SS -from $behind]
      if {[llength $found] && [get_property [lindex $found 0] slack] ne ""} {
        set launch_slack [get_property [lindex $found 0] slack]
      }
    }
    set hold_found [find_timing_paths -path_delay min -scenes FF -to [get_pins $name/ENA]]
    set enable_hold [expr {[llength $hold_found] ? [get_property [lindex $hold_found 0] slack] : 1e9}]
    set count [expr {int(ceil(($setup_margin - $enable_slack) / $gate_buffer_ps))}]
    set count [expr {min($count, int($gate_limit / $gate_buffer_ps))}]
    set count [expr {min($count, int(($launch_slack - $setup_margin) / 20.0))}]
    set count [expr {min($count, int(($enable_hold - $hold_margin) / 10.0))}]
    if {$count < 1} {
      puts [format "eco: gate %s enable %.1f ps, behind it %.1f ps, enable hold %.1f ps: not delayed" \
        $name $enable_slack $launch_slack $enable_hold]
      continue
    }
    lassign [$inst getLocation] x y
    for {set step 0} {$step < $count} {incr step} {
      set buffer [insert_buffer -buffer_cell $clock_buffer -load_pins [list [get_pins $name/CLK]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name gate_clock -net_name gate_clock]
      foreach iterm [[$block findInst [get_full_name $buffer]] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend port_clock_nets [$net getName]
        }
      }
    }
    incr delayed_gates
    puts [format "eco: gate %s enable %.1f ps, behind it %.1f ps, enable hold %.1f ps: %d clock buffers" \
      $name $enable_slack $launch_slack $enable_hold $count]
  }
}
puts "eco: $delayed_gates clock gates clocked later"

# hold on the short branch
# An end whose hold buffers were taken off above and that now misses the hold
# margin gets its delay on the short branch: at the last pin of its worst
# hold path at FF, walking back from the end, whose worst setup slack at SS
# keeps the setup margin and 25 ps for each buffer (1.45 GHz grade: clock
# plan, Hold repair, rule 2). The pin's slack is that of every setup path
# through it, so no other path through the pin can be pushed under the
# margin. An end without such a pin is left to the hold repair below.
# Each buffer is counted at 25 ps of setup at SS (a BUFx2 there took 21 to
# 29 ps in g-t10), and a pin gets only as many buffers as its setup room
# pays for: in g-t10 three buffers went in at the export port's count[0]
# path with 55.6 ps of room, and that end missed setup by 8.5 ps.
set short_buffer_ps 25.0
set short_branch 0
if {$take_all_hold} {
  set hold_cell [lindex [split $hold_buffer] 0]
  set ends {}
  foreach name [dict keys $taken] {
    dict set ends $name 1
  }
  foreach path [find_timing_paths -path_delay min -scenes FF -slack_max $hold_margin -group_path_count 200 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    set points [get_property $path points]
    set placed 0
    for {set index [expr {[llength $points] - 2}]} {$index > 0 && !$placed} {incr index -1} {
      set pin [get_property [lindex $points $index] pin]
      set inst [$pin instance]
      if {$inst eq "NULL" || $inst eq "" || [get_property $pin direction] ne "input"} {
        continue
      }
      set room [get_property $pin slack_max]
      if {$room eq "" || $room < $setup_margin + $short_buffer_ps} {
        continue
      }
      set need [expr {$hold_margin - [get_property $path slack]}]
      set count [expr {max(1, min(3, int(ceil($need / 8.0))))}]
      set count [expr {min($count, int(($room - $setup_margin) / $short_buffer_ps))}]
      lassign [[$block findInst [get_full_name $inst]] getLocation] x y
      for {set step 0} {$step < $count} {incr step} {
        insert_buffer -buffer_cell $hold_cell -load_pins [list [get_full_name $pin]] \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name short_hold -net_name short_hold
        incr short_branch
      }
      set placed 1
      puts [format "eco: %s hold %.1f ps at FF: %d buffers at %s, setup there %.1f ps" \
        [get_full_name $end] [get_property $path slack] $count [get_full_name $pin] $room]
    }
  }
}
puts "eco: $short_branch hold buffers on short branches"
set hold_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)/hold_repair.tcl
}
repair_timing -hold -hold_margin $hold_margin {*}[top_hold_setup_options] {*}$hold_options -max_buffer_percent 5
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

# M3 straps along the hub edges (1.45 GHz grade), drawn before the reroute so
# that detailed routing clears the signal wires from under them
if {$hub_straps} {
  hub_edge_straps $block
}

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

# second hold round on the routed wires
# The repair above times the nets that it adds or changes on estimated
# wires. In run g-t15 the export data registers' new port clock nets read
# 0.6 fF there and 1.2 to 1.6 fF once routed, so the registers' clocks came
# 5.5 ps later at FF than the repair had seen, and exp_data[120], repaired
# to +6.1 ps, ended at +0.6 ps. The 1.45 GHz grade therefore repairs hold
# once more on this extraction and routes the new buffers' nets; the 1.35
# GHz grade keeps its single round.
set second_round 0
if {[grade_setting top_eco_second_hold_round]} {
  remove_fillers
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin {*}[top_hold_setup_options] {*}$hold_options -max_buffer_percent 5
  # An end that the repair leaves under zero, where its guard keeps every
  # buffer off the end's own pins, gets one SLVT BUFx2 on its short branch:
  # at the last input pin of its worst hold path, walking back from the end,
  # whose setup slack stays at 5 ps or more with the buffer in. Sign-off read
  # the build of c70f071 at -0.34 ps of hold at FF from exp_ready to
  # count[1], whose setup was 14.4 ps at the end and 25.0 ps at the full
  # adder's input on the short branch; the buffer there takes 19.4 ps of
  # setup at SS, so the hold repair's 10 ps guard would leave the end
  # failing. This step keeps 5 ps of setup instead: sign-off read the export
  # port's exp_ready paths about 5 ps better than this flow's final stage on
  # that build (transferred +8.7 ps against +3.9 ps). With the buffer in,
  # count[1] gained 5.1 ps of hold at FF and the adder's input kept 6.7 ps
  # of setup.
  set guard 5.0
  set fine_hold 0
  foreach path [find_timing_paths -path_delay min -scenes FF -slack_max 0 -group_path_count 50 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    set points [get_property $path points]
    set placed 0
    for {set index [expr {[llength $points] - 2}]} {$index > 0 && !$placed} {incr index -1} {
      set pin [get_property [lindex $points $index] pin]
      set inst [$pin instance]
      if {$inst eq "NULL" || $inst eq "" || [get_property $pin direction] ne "input"} {
        continue
      }
      set room [get_property $pin slack_max]
      if {$room eq "" || $room < $guard + 5.0} {
        continue
      }
      set pin_name [get_full_name $pin]
      lassign [[$block findInst [get_full_name $inst]] getLocation] x y
      set buffer [get_full_name [insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [list $pin_name] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name fine_hold -net_name fine_hold]]
      set after [get_property [get_pins $pin_name] slack_max]
      set hold_after [get_property [lindex [find_timing_paths -path_delay min -scenes FF -to $end] 0] slack]
      if {$after < $guard} {
        remove_buffers [list $buffer]
        puts [format "eco: %s hold %.1f ps at FF: a buffer at %s leaves %.1f ps of setup, taken out" \
          [get_full_name $end] [get_property $path slack] $pin_name $after]
        continue
      }
      incr fine_hold
      set placed 1
      puts [format "eco: %s hold %.1f ps at FF: a buffer at %s, hold now %.1f ps, setup there %.1f ps, then %.1f ps" \
        [get_full_name $end] [get_property $path slack] $pin_name $hold_after $room $after]
    }
  }
  puts "eco: second hold round: $fine_hold SLVT buffers on short branches"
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
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    incr second_round
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  puts "eco: second hold round: $second_round cells added, resized or moved, [dict size $touched] nets to reroute"
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $stage_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
  set router_violations 0
  if {[file exists $stage_dir/eco_drc.rpt]} {
    set report [open $stage_dir/eco_drc.rpt]
    set router_violations [regexp -all -line {^\s*violation type} [read $report]]
    close $report
  }
  puts "eco: second hold round: $router_violations router violations"
  if {$router_violations} {
    error "eco: $router_violations violations left after the second hold round's detailed routing"
  }
  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  global_connect
  check_placement -verbose
  extracted_timing
  report_corners eco_second $corners
}
write_db $stage_dir/eco.odb
