# Hand-off constraints of one level, mode and corner, read in a fresh session on
# the hand-off netlist, parasitics and views, and timed

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)

foreach name {HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_SDC} {
  if {![file exists $::env($name)]} {
    error "check_sdc: no file $::env($name)"
  }
}

# Libraries of the corner, each as sign-off timed it. Sign-off mends the
# kit's clock gate view (see sdc.tcl) and keeps the copy under its own build
# folder, so a library is read from there where it has one.
source [file dirname [info script]]/libraries.tcl
foreach file [handoff_libraries $platform $corner] {
  set mended $::env(HANDOFF_TIMER_VIEWS)[file normalize $file]
  if {[file exists $mended]} {
    set file $mended
  }
  puts "check_sdc: liberty $file"
  read_liberty $file
}
if {[info exists ::env(HANDOFF_BANK_LIB)]} {
  read_liberty $::env(HANDOFF_BANK_LIB)
}

read_verilog $::env(HANDOFF_NETLIST)
link_design $level
read_spef $::env(HANDOFF_SPEF)

# Sign-off times recovery, removal and clock gating checks too.
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

puts "check_sdc: reading $::env(HANDOFF_SDC)"
read_sdc $::env(HANDOFF_SDC)
puts "check_sdc: read"

puts [format "check_sdc: worst setup %.4f" [sta::worst_slack -max]]
puts [format "check_sdc: worst hold %.4f" [sta::worst_slack -min]]
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
puts "check_sdc: done"
