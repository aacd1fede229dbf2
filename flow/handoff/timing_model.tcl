# bfc_top timing view of one corner (HANDOFF_CORNER: SS or FF), one corner a session

set level bfc_top
source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/../top/views.tcl
source [file dirname [info script]]/../top/corners.tcl
set corner $::env(HANDOFF_CORNER)
if {$corner ni {SS FF}} {
  error "timing_model: HANDOFF_CORNER is $corner, not SS or FF"
}

# Constraints without the driving cells, as for the bank's views, so that the
# chip's own drivers are not counted twice.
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
  error "timing_model: no set_driving_cell line found in the constraints"
}
set view_sdc $::env(HANDOFF_WORK)/${level}_views_$corner.sdc
set sdc_file [open $view_sdc w]
puts $sdc_file [join $kept \n]
close $sdc_file

read_liberty $bank_lib
read_db $::env(HANDOFF_DB)
read_sdc $view_sdc
load_corners [list $corner]
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

write_timing_model -scene $corner -library_name ${level}_$corner $::env(HANDOFF_OUT)
report_clock_latency -clocks clk
