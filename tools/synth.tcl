# Synthesis of one level: gatesyn tools/synth.tcl LEVEL OUT_DIR SOURCES..
# bfc_top is built with bfc_bank as a black box.

lassign $argv level out_dir
set sources [lrange $argv 2 end]
if {$level ni {bfc_bank bfc_top} || $out_dir eq "" || ![llength $sources]} {
  puts stderr "usage: gatesyn tools/synth.tcl bfc_bank|bfc_top OUT_DIR SOURCES.."
  exit 2
}
set threads 4
if {[info exists ::env(SYNTH_THREADS)]} {
  set threads $::env(SYNTH_THREADS)
}
set_thread_count $threads

# libraries, slow corner, LVT first for flops and clock buffers
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {L SL} {
  foreach group {AO_%sVT_SS_nldm_211120.lib.gz INVBUF_%sVT_SS_nldm_220122.lib.gz OA_%sVT_SS_nldm_211120.lib.gz
                 SEQ_%sVT_SS_nldm_220123.lib SIMPLE_%sVT_SS_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef

# cells
# Flops map to DFFHQNx*, whose scan twin SDFHx* has the same QN polarity, so the
# scan swap after the floorplan is one master change. DFFHQx4 has no twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# registers as written, for the register check and the scan swap
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# design
# The top keeps the modules whose cells the floorplan places by name (edge
# registers, export port) or reports by group (crossbars, configuration). The
# netlist is flat, and every cell of a kept module begins with its path.
if {$level eq "bfc_top"} {
  set_keep_hierarchy {bfc_pipe_register bfc_result_out bfc_export_port bfc_config bfc_request_xbar bfc_response_xbar}
  read_rtl -top bfc_top -blackbox bfc_bank {*}$sources
} else {
  read_rtl -top bfc_bank {*}$sources
}

# constraints, func mode
set SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff [file dirname [info script]]/../constraints/$level.sdc

synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 5 > $out_dir/paths.txt
write_netlist -flat -paths $out_dir/$level.v

# threshold flavours
set total 0
set slvt 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_* $master]} {
    continue
  }
  incr total
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
set share [expr {$total ? 100.0 * $slvt / $total : 0.0}]
set report [open $out_dir/vt.txt w]
puts $report [format "cells %d SLVT %d share %.1f%%" $total $slvt $share]
close $report
puts [format "vt: cells %d SLVT %d (%.1f%%)" $total $slvt $share]
