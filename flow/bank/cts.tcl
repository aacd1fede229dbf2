# bfc_bank clock tree, timing repair at both corners and legalization

set level bfc_bank
source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/corners.tcl
set stage_dir $project/build/bank
open_stage $stage_dir/stitch.odb
set corners {SS FF}
load_corners $corners
free_scan_enable

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on a tree of their own, clocked well before
# the registers beside them. Their clock pins are taken off now and hung on the
# register tree below.
set macro_clocks [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "cts: macro [$inst getName] has no clock net"
  }
  dict lappend macro_clocks [[$pin getNet] getName] $pin
  $pin disconnect
}
puts "cts: [llength [dict values $macro_clocks]] SRAM clock nets, pins taken off"

# tree
set tree_buffer BUFx12_ASAP7_75t_L
set tree_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)/bank_cts.tcl
}
set_cts_config -apply_ndr half
clock_tree_synthesis -root_buf $tree_buffer -buf_list $tree_buffer {*}$tree_options

# SRAM clock pins onto the register tree
# The clock pins sit at the north end of the macros, 40 to 80 um from the nearest
# leaf buffer. Hung on a leaf's branch, their wire slowed that branch's registers
# by up to 70 ps. The two macros of a way face each other across their column,
# so each pair gets a buffer at the column's north end, and the four share one
# trunk buffer along the north edge, fed from the root net of the register tree.
# Two buffers below the root come close to the registers' own depth.
proc root_net {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}
proc add_clock_buffer {name x y input} {
  global block tree_buffer
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tree_buffer] $name]
  set master [$buffer getMaster]
  $buffer setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  return $output
}
set pair_count 0
dict for {name pins} $macro_clocks {
  set root [root_net [$block findNet $name]]

  # pairs by column: the two pins of a way lie within one column width
  set points [lsort -integer -index 0 [lmap pin $pins {concat [lrange [$pin getAvgXY] 1 2] [list $pin]}]]
  set pairs {}
  foreach point $points {
    if {[llength $pairs] && [lindex $point 0] - [lindex $pairs end end 0] < 10 * $dbu} {
      lset pairs end [concat [lindex $pairs end] [list $point]]
    } else {
      lappend pairs [list $point]
    }
  }
  set places {}
  foreach pair $pairs {
    set x [expr {[tcl::mathop::+ {*}[lmap point $pair {lindex $point 0}]] / [llength $pair]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $pair {lindex $point 1}]] / [llength $pair]}]
    lappend places [list $x [expr {$y - 2 * $dbu}]]
  }
  set trunk_x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}]
  set trunk_y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]
  set trunk [add_clock_buffer "sram_clock_trunk$pair_count" $trunk_x $trunk_y $root]
  foreach pair $pairs place $places {
    set sram_net [add_clock_buffer "sram_clock_buffer$pair_count" {*}$place $trunk]
    foreach point $pair {
      [lindex $point 2] connect $sram_net
    }
    puts "cts: [join [lmap point $pair {[[lindex $point 2] getInst] getName}] { and }] on sram_clock_buffer$pair_count, trunk from [$root getName]"
    incr pair_count
  }
}
detailed_placement
global_connect

# constraints behind the tree
# The port budgets count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $project/constraints/$level.sdc
free_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners tree $corners

# repair
# Repair keeps each cell's threshold flavour, as at placement, for the SLVT cap.
# Hold is repaired with 10 ps in hand: flat timing at the top read hold inside a
# block some 5 ps worse than the block alone, and the SRAM inputs need 50 ps.
set_opt_config -keep_sizing_vt 1
repair_timing -setup -setup_margin 0 -skip_vt_swap
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin 10
set hold_cells [expr {[llength [$block getInsts]] - $cells_before}]
puts "cts: hold repair added $hold_cells cells"
detailed_placement
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
report_corners cts $corners
report_clock_latency -clocks clk
report_design_area
report_cts -out_file $stage_dir/cts_tree.rpt
report_checks -path_delay max -scenes SS -group_path_count 5 -format end > $stage_dir/cts_paths.txt
report_checks -path_delay min -scenes FF -group_path_count 5 -format end >> $stage_dir/cts_paths.txt
report_checks -path_delay max -scenes SS -fields {slew cap fanout} -digits 1 > $stage_dir/cts_worst.txt

write_db $stage_dir/cts.odb
