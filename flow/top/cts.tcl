# bfc_top clock trees, timing repair at both corners and legalization

set level bfc_top
source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/corners.tcl
set stage_dir $project/build/top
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

# repair
# Hold is repaired with 5 ps in hand, and the buffer cap is raised from 20% to
# 40% of the cells. Most hold ends are shift paths between neighbouring flops,
# and with the chains not yet grouped by clock gate, a margin of 10 ran into
# the cap at 11,400 buffers with hold still missed.
repair_design
repair_timing -setup -setup_margin 0
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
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
