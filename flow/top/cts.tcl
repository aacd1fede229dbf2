# bfc_top clock trees, timing repair at both corners and legalization

set level bfc_top
source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/corners.tcl
set stage_dir $build_dir/top
set corners {SS FF}

read_liberty $bank_lib
open_stage $stage_dir/stitch.odb
load_corners $corners
free_scan_enable
set block [ord::get_db_block]

# regions
# The tree builder and the repairs place their new cells and legalize them
# within the call, and the legalizer keeps cells of no region out of every
# region's box. With the regions kept, the hub's tree buffers went to the open
# row gap, one leaf 280 um from its registers (800 ps of slew, 650 ps of skew).
# From here on cells move only by legalization, so the regions are removed.
foreach group [$block getGroups] {
  set region [$group getRegion]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}

# clock gate copies
# The gates of the transit slots, the export FIFO and the resolver stages
# drive registers over the whole height of the hub column, about 300 um, and
# the branch behind each gate took some 230 ps at SS. Their enables therefore
# had that much less of the period than the registers' own paths, and were the
# worst setup ends of every run since t25. Such a gate is copied so that each
# copy drives the registers of one band of the column, about 80 um high.
# The copies share the gate's clock, enable and test enable.
# The 1.45 GHz grade copies further, down to clusters of at most 12
# registers, each cut from its gate's registers by halving the set across its
# longer side. A copy then stands among its registers one leaf stage above
# them and sees clk about 50 ps before them instead of 100 to 135 ps, which the
# gate's enable path gains (1.45 GHz grade: clock plan, Clock gates). An ICGx2
# driving 12 registers slews about 53 ps at SS, under the 60 ps limit. The
# copies keep the _band names, which the top's equivalence step folds.
set band_height 80.0
set cluster_limit [grade_setting top_gate_cluster]
set dbu [$block getDbUnitsPerMicron]
set copied_gates 0
set gate_copies 0
# {x y iterm} points halved across the longer side until each part holds at most $limit
proc gate_clusters {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set points [lsort -integer -index $index $points]
  set half [expr {[llength $points] / 2}]
  return [concat [gate_clusters [lrange $points 0 [expr {$half - 1}]] $limit] \
                 [gate_clusters [lrange $points $half end] $limit]]
}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $y $iterm]
  }
  if {$cluster_limit > 0} {
    set groups [gate_clusters [lmap sink $sinks {
      lassign [[lindex $sink 1] getAvgXY] found x y
      list $x $y [lindex $sink 1]
    }] $cluster_limit]
    set groups [lmap group $groups {lmap point $group {lindex $point 2}}]
  } else {
    set sinks [lsort -integer -index 0 $sinks]
    set span [expr {([lindex $sinks end 0] - [lindex $sinks 0 0]) / double($dbu)}]
    set bands [expr {int(ceil($span / $band_height))}]
    set per_band [expr {int(ceil([llength $sinks] / double(max($bands, 1))))}]
    set groups {}
    for {set band 0} {$band < $bands} {incr band} {
      lappend groups [lmap sink [lrange $sinks [expr {$band * $per_band}] [expr {($band + 1) * $per_band - 1}]] {lindex $sink 1}]
    }
  }
  if {[llength $groups] < 2} {
    continue
  }
  for {set band 1} {$band < [llength $groups]} {incr band} {
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_band$band"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated getName]_band$band"]
    [$copy findITerm GCLK] connect $net
    foreach iterm [lindex $groups $band] {
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation {*}[$inst getLocation]
    $copy setPlacementStatus PLACED
    incr gate_copies
  }
  incr copied_gates
}
if {$cluster_limit > 0} {
  puts "cts: $copied_gates clock gates copied into $gate_copies more, one for each cluster of at most $cluster_limit registers"
} else {
  puts "cts: $copied_gates clock gates copied into $gate_copies more, one for each band of $band_height um"
}

# SLVT clock gates
# The 1.45 GHz grade gives every clock gate and its copies the SLVT twin of
# their cell. ICGx2 in SLVT needs about 10 ps less enable setup at SS than in
# LVT (35 against 45 ps at the smallest slews) and passes the clock about 3 to
# 7 ps sooner; in the grade's fourth top run the gate enables were 10 of the
# 18 ends left under 0, all within 7.4 ps. A gate and its copies keep one cell,
# which the top's equivalence step needs to fold them.
set slvt_gates 0
if {[grade_setting top_slvt_gates]} {
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(ICG.*_ASAP7_75t)_L$} $master -> stem]} {
      $inst swapMaster [[ord::get_db] findMaster ${stem}_SL]
      incr slvt_gates
    }
  }
  puts "cts: $slvt_gates clock gates swapped to SLVT"
}

# clock gates
# Each gate moves to the middle of the registers that it drives, before the
# tree is built. The placer left the gates of the export FIFO entries and the
# transit slots beside their enable logic, up to 120 um from the middle of
# registers that span the whole hub column, so each gated branch ran the length
# of the hub and reached its gate up to 250 ps before its registers. The
# enables of these gates were the worst setup ends.
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  incr moved
}
puts "cts: $moved clock gates moved to the middle of their registers"
detailed_placement

# trees
# The banks' views carry their own insertion delay (max_clock_tree_path), and
# the tree builder balances each bank pin against it, so the bank's registers
# and the top's see clk at about the same time.
set tree_buffer BUFx12_ASAP7_75t_L
set tree_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)/top_cts.tcl
}
clock_tree_synthesis -root_buf $tree_buffer -buf_list $tree_buffer {*}$tree_options

detailed_placement
global_connect

# constraints behind the tree
set ::clock_tree_built 1
read_sdc $project/constraints/$level.sdc
free_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners tree $corners

# lockup latches into the banks
# The tree builder pads each latch into a bank to the registers' latency,
# through a string of single buffers. Such a latch passes the shifted bit on
# the falling edge, so its lateness comes off the half period to the bank's
# scan_in pin, and in a trial run that path had 4.8 ps at SS while the path
# into the latch had 112.5. Each latch therefore moves up its own clock path
# to the net whose arrival at SS lies nearest the point that shares the two
# slacks evenly. A net whose driver stands more than 30 um away reaches the
# latch through a buffer of its own beside the latch, counted at 25 ps,
# because a latch moved straight onto a far net in an earlier trial had
# 69 ps of clock slew at sign-off.
proc rise_arrival {pin} {
  with_output_to_variable text {report_arrival -scene SS -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "cts: no clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}
proc setup_slack {args} {
  with_output_to_variable text {report_checks -path_delay max -scenes SS {*}$args -format slack_only}
  if {![regexp {(-?[0-9.]+)\s*$} $text -> slack]} {
    error "cts: no setup slack for $args"
  }
  return $slack
}
set latch_reach [expr {30 * $dbu}]
set latch_buffer_ps 25.0
set latch_buffer [[ord::get_db] findMaster $tree_buffer]
set moved_latches 0
set latch_buffers 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match scan_lockup_in* $name]} {
    continue
  }
  set slack_in [setup_slack -to [get_pins $name/D]]
  set slack_out [setup_slack -through [get_pins $name/Q]]
  set shift [expr {($slack_out - $slack_in) / 2}]
  set latch_clock [$inst findITerm CLK]
  set now [rise_arrival [get_pins $name/CLK]]
  set target [expr {$now + $shift}]
  lassign [$inst getLocation] latch_x latch_y
  set best [$latch_clock getNet]
  set best_far 0
  set best_gap [expr {abs($shift)}]
  set net $best
  while {$shift < 0} {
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
    set far [expr {abs($x - $latch_x) + abs($y - $latch_y) > $latch_reach}]
    set arrival [expr {[rise_arrival [get_pins [[$upper getInst] getName]/Y]] + ($far ? $latch_buffer_ps : 0)}]
    set gap [expr {abs($arrival - $target)}]
    if {$gap < $best_gap} {
      set best $source
      set best_far $far
      set best_gap $gap
    }
    set net $source
  }
  if {$best ne [$latch_clock getNet]} {
    $inst setDoNotTouch 0
    $latch_clock disconnect
    if {$best_far} {
      set buffer [odb::dbInst_create $block $latch_buffer "${name}_clock_buffer"]
      set buffered [odb::dbNet_create $block "${name}_clock"]
      $buffered setSigType CLOCK
      [$buffer findITerm A] connect $best
      [$buffer findITerm Y] connect $buffered
      $buffer setLocation $latch_x $latch_y
      $buffer setPlacementStatus PLACED
      $latch_clock connect $buffered
      incr latch_buffers
    } else {
      $latch_clock connect $best
    }
    $inst setDoNotTouch 1
    incr moved_latches
    estimate_parasitics -placement
  }
  puts [format "cts: %s setup %.1f in, %.1f out, clock %.1f ps, aim %.1f, now %.1f ps" $name $slack_in $slack_out \
    $now $target [rise_arrival [get_pins $name/CLK]]]
}
puts "cts: $moved_latches lockup latches into the banks moved up their clock path, $latch_buffers of them behind a buffer of their own"

# repair
# Hold is repaired with 5 ps in hand, and the buffer cap is raised from 20% to
# 40% of the cells. Most hold ends are shift paths between neighbouring flops,
# and with the chains not yet grouped by clock gate, a margin of 10 ran into
# the cap at 11,400 buffers with hold still missed. The layout tool's hook
# keeps the repair to ends under the margin.
repair_design
repair_timing -setup -setup_margin 0
set cells_before [llength [$block getInsts]]
set hold_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)/hold_repair.tcl
}
repair_timing -hold -hold_margin 5 {*}[top_hold_setup_options] {*}$hold_options -max_buffer_percent 40
set hold_cells [expr {[llength [$block getInsts]] - $cells_before}]
puts "cts: hold repair added $hold_cells cells"
detailed_placement
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
report_corners cts $corners
report_clock_latency -clocks clk
report_clock_latency -clocks ring_clk
report_design_area
report_cts -out_file $stage_dir/cts_tree.rpt
report_checks -path_delay max -scenes SS -group_path_count 5 -format end > $stage_dir/cts_paths.txt
report_checks -path_delay min -scenes FF -group_path_count 5 -format end >> $stage_dir/cts_paths.txt
report_checks -path_delay max -scenes SS -fields {slew cap fanout} -digits 1 > $stage_dir/cts_worst.txt
report_checks -path_delay min -scenes FF -fields {slew cap fanout} -digits 1 >> $stage_dir/cts_worst.txt

write_db $stage_dir/cts.odb
