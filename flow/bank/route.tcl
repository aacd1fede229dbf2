# bfc_bank routing: global route, repair on its wires, detailed route and fill

set level bfc_bank
source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/corners.tcl
set stage_dir $build_dir/bank
set corners {SS FF}
open_built_stage $stage_dir/cts.odb $corners
set block [ord::get_db_block]

# global route
# M2 gives up half its room to pin access, M3 a third. The upper layers keep
# most of theirs, because the feedthrough buses cross the die on M4 and M6.
# The placement's congestion check uses the same values.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M6 0.15
global_route -congestion_report_file $stage_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners groute $corners

# repair on global routes
# Hold is repaired with 25 ps in hand, because extraction takes 5 to 8 ps off the
# fast corner's hold slack on these wires, and flat timing at the top reads hold
# inside a block another 4 to 6 ps worse. With 10 in hand the bank kept 4.9 ps.
# The layout tool's hook keeps the repair to ends under the margin: padding
# ends that already meet it narrowly took most of the hold buffers.
# The 1.45 GHz grade repairs setup to 10 ps, with swaps to SLVT up to its cap,
# and keeps its hold buffers off ends with less setup slack than that.
set cells_before [llength [$block getInsts]]
global_route -start_incremental
set setup_vt_options {}
if {![grade_setting bank_vt_swap]} {
  set_opt_config -keep_sizing_vt 1
  set setup_vt_options {-skip_vt_swap}
}
repair_timing -setup -setup_margin [grade_setting bank_route_setup_margin_ps] {*}$setup_vt_options
check_slvt_cap route
set hold_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)/hold_repair.tcl
}
set hold_setup_options {}
if {[grade_setting bank_hold_setup_margin_ps] > 0} {
  set hold_setup_options [list -setup_margin [grade_setting bank_hold_setup_margin_ps]]
}
repair_timing -hold -hold_margin 25 {*}$hold_setup_options {*}$hold_options
detailed_placement
global_route -end_incremental
puts "route: repair on global routes added [expr {[llength [$block getInsts]] - $cells_before}] cells"
estimate_parasitics -global_routing
report_corners grepair $corners

# antennas
# The kit's technology LEF has no antenna rules and the kit has no diode cell,
# so a violation here can only mean a changed LEF: stop rather than go on.
set antenna_violations [check_antennas -report_file $stage_dir/route_antennas.rpt]
if {$antenna_violations} {
  error "route: $antenna_violations antenna violations, and no diode cell to repair them"
}

# detailed route
detailed_route -output_drc $stage_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)/bank_route.tcl
}

# fill
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# reports
report_design_area
write_db $stage_dir/route.odb
