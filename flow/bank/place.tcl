# bfc_bank placement: timing-driven global placement, port buffers, repair and legalization

set level bfc_bank
source [file dirname [info script]]/../common.tcl
set stage_dir $project/build/bank
open_stage $stage_dir/pins.odb

# global placement
global_placement -timing_driven -routability_driven -density 0.72

# repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
# Repair keeps each cell's threshold flavour, because swaps to SLVT took the share
# to 34.6% at placement, against the 35% cap, before the tree and hold repair.
set_opt_config -keep_sizing_vt 1
repair_timing -setup -setup_margin 0 -skip_vt_swap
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
# A global route gives the overflow by layer and the crowded places. It is not
# saved, and the router starts anew after the clock tree.
global_route -allow_congestion -verbose -congestion_report_file $stage_dir/place_congestion.rpt
