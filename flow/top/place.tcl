# bfc_top placement: timing driven at the func clock, repair, legalization

set level bfc_top
source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/views.tcl
set stage_dir $project/build/top

read_liberty $bank_lib
open_stage $stage_dir/pdn.odb

# The hub holds about a third of its area in cells. A low target spreads them
# over the whole column, so the crossbar wires have room on M5 and M7.
global_placement -timing_driven -density 0.45

# The blockages over the row gap now admit repeaters.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  $blockage setSoft
}

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $stage_dir/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/place_electrical.txt

# trial global route for congestion
# The clock nets wait for the tree and are left out here.
global_route -allow_congestion -skip_large_fanout_nets 1000 -congestion_report_file $stage_dir/place_congestion.rpt -verbose

write_db $stage_dir/place.odb
write_def $stage_dir/place.def
