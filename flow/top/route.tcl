# bfc_top routing: global route, repair on its wires, detailed route and fill

set level bfc_top
source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/corners.tcl
set stage_dir $build_dir/top
set corners {SS FF}
open_built_stage $stage_dir/cts.odb $corners
set block [ord::get_db_block]

# global route
# M2 keeps a twentieth of its room back for pin access, and the layers above
# keep none. With the bank's values (half of M2, a third of M3, 0.15 above) 513
# gcell edges overflowed here, and with a tenth of M2 one edge did, though
# detailed routing closed without a violation in every case. M8 and M9 carry
# the power grid alone.
set_global_routing_layer_adjustment M2 0.05
set_global_routing_layer_adjustment M3-M7 0
# A handful of overflowed edges at the hub's corners can remain after the
# first pass. They are let through to detailed routing, which must then
# close with no violation; the router's count is checked after it.
global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $stage_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners groute $corners

# repair on global routes
set cells_before [llength [$block getInsts]]
global_route -start_incremental
# Setup is repaired to 15 ps. Repaired to 0, the final stage read between
# +2.3 and +10.8 ps from run to run (t25 and the hold repair trials), and
# the top's setup slack is not to fall under that of t25.
set setup_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)/setup_repair.tcl
}
repair_timing -setup -setup_margin 15 {*}$setup_options
# Hold is repaired to 5 ps, because extraction took up to 6.3 ps off the fast
# corner's slack in trial runs. The layout tool's hook keeps the repair to ends
# under the margin. Padding the ends that met it narrowly took most of the
# buffers (t25: 143 ends under the margin, 2,801 buffers), and their count
# swung from run to run (1,573 and 4,630 in t22 and t23). The ECO mends what
# the extracted wires leave.
set hold_before [llength [$block getInsts]]
set hold_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)/hold_repair.tcl
}
repair_timing -hold -hold_margin 5 {*}[top_hold_setup_options] {*}$hold_options -max_buffer_percent 40
puts "route: hold repair on global routes added [expr {[llength [$block getInsts]] - $hold_before}] cells"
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
  source $::env(LAYOUT_HOOKS)/top_route.tcl
}
set router_violations 0
if {[file exists $stage_dir/route_drc.rpt]} {
  set report [open $stage_dir/route_drc.rpt]
  set router_violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
puts "route: $router_violations router violations"
if {$router_violations} {
  error "route: $router_violations violations left after detailed routing"
}

# fill
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# reports
report_design_area
write_db $stage_dir/route.odb
