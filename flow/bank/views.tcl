# bfc_bank abstract and timing view of one corner (VIEW_CORNER: SS, TT or FF), one corner a session

set level bfc_bank
source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/corners.tcl
set stage_dir $build_dir/bank
set view_dir $stage_dir/views
file mkdir $view_dir

if {![info exists ::env(VIEW_CORNER)] || $::env(VIEW_CORNER) ni {SS TT FF}} {
  error "views: set VIEW_CORNER to SS, TT or FF"
}
set corner $::env(VIEW_CORNER)

# Constraints without the driving cells. A view written with them counts the
# input driver into every arc (about 25 ps), so the top would read hold from the
# bank better than flat timing does. The top gives its own drivers.
set source_file [open $project/constraints/$level.sdc]
set text [read $source_file]
close $source_file
set kept {}
set dropped 0
foreach line [split $text \n] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {!$dropped} {
  error "views: no set_driving_cell line found in the constraints"
}
set view_sdc $view_dir/${level}_views_$corner.sdc
set sdc_file [open $view_sdc w]
puts $sdc_file [join $kept \n]
close $sdc_file

read_db $stage_dir/final.odb
read_sdc $view_sdc
load_corners [list $corner]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

write_timing_model -scene $corner -library_name ${level}_$corner $view_dir/${level}_$corner.lib
report_clock_latency -clocks clk
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}
