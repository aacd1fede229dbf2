# bfc_bank placement: timing-driven global placement, port buffers, design rule repair and legalization

set level bfc_bank
source [file dirname [info script]]/../common.tcl
set stage_dir $build_dir/bank
open_stage $stage_dir/pins.odb

# global placement
global_placement -timing_driven -routability_driven -density 0.72

# repair
# Setup is left to the repair after the clock tree. Here, with ideal clocks and
# 11.9 ps in hand, it resized 3,721 cells, took the utilization over the plan's
# 68% and left 41 tracks of overflow at the router against 14 without it.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 5 -format end > $stage_dir/place_paths.txt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $stage_dir/place_worst.txt

write_db $stage_dir/place.odb
write_def $stage_dir/place.def
write_abstract_lef -bloat_occupied_layers $stage_dir/bfc_bank.lef

# congestion
# A global route with the routing stage's layer adjustments gives the overflow
# by layer and the crowded places. It is not saved, and the router starts anew
# after the clock tree.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M6 0.15
global_route -allow_congestion -verbose -congestion_report_file $stage_dir/place_congestion.rpt
