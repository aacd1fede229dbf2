# Stand-alone constraints of one level, mode and corner
#
# The committed constraints place the port budgets at the registers' mean clock
# arrival through the sign-off helper. Here they are read as sign-off reads
# them, on the layout from the DEF with the tree built and the extracted wires,
# and written back with the reference pins resolved, so that the receiving
# team needs no helper.

set level $::env(HANDOFF_LEVEL)
source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/libraries.tcl
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
if {$mode ni {func shift}} {
  error "sdc: HANDOFF_MODE is $mode, not func or shift"
}
if {$corner ni {SS TT FF}} {
  error "sdc: HANDOFF_CORNER is $corner, not SS, TT or FF"
}

# Sign-off picks the reference pins with one corner loaded, so each corner
# gets a session and a file of its own. The SRAM's view is read already.
set libraries [handoff_libraries $platform $corner]
if {$level eq "bfc_top"} {
  lappend libraries $::env(HANDOFF_BANK_LIB)
}
foreach file $libraries {
  if {![string match *fakeram* $file]} {
    read_liberty $file
  }
}

foreach lef $physical_views {
  read_lef $lef
}
if {$level eq "bfc_top"} {
  read_lef $::env(BANK_LEF)
}
read_def $::env(HANDOFF_DEF)

set_mode $mode
define_scene $corner -mode $mode -liberty $libraries
read_spef $::env(HANDOFF_SPEF)

# Hold back the case analysis until the reference pins are picked. With the
# kit's clock gate view, a gate whose SE is held at 1 passes no rising edge,
# so in shift mode the gated registers would drop out of the mean. Sign-off
# times a mended copy of that view, in which the gate stays open, and its
# shift pins are those of an open gate.
rename ::set_case_analysis ::handoff_case_analysis
set held_cases {}
proc ::set_case_analysis {args} {
  lappend ::held_cases $args
}

set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $project/constraints/$level.sdc

rename ::set_case_analysis {}
rename ::handoff_case_analysis ::set_case_analysis
if {![llength $held_cases]} {
  error "sdc: the constraints set no case analysis in mode $mode"
}
foreach case $held_cases {
  set_case_analysis {*}$case
}
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(HANDOFF_OUT)
