# bfc_top placement: timing driven at the func clock, repair, legalization

set level bfc_top
source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/views.tcl
set stage_dir $build_dir/top

read_liberty $bank_lib
open_stage $stage_dir/pdn.odb
set block [ord::get_db_block]

# The hub holds about a third of its area in cells. A low target spreads them
# over the whole column, so the crossbar wires have room on M5 and M7.
global_placement -timing_driven -density 0.45

# port buffers
# Every input and output that switches gets a buffer beside its pin, so the
# logic behind a port never sees the outside load or driver directly.
buffer_ports -inputs -outputs

# repair
# Repair may swap cells to SLVT here. The top starts at 7% SLVT, far under the
# 35% cap, and the swaps stay within the hub's logic paths.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0

# Buffers of repair join the region they stand in, so the legalizer keeps
# them there. Those in the open row gap stay in no region.
proc join_regions {} {
  global block
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach region [$block getRegions] {
      foreach boundary [$region getBoundaries] {
        if {$x >= [$boundary xMin] && $x < [$boundary xMax] && $y >= [$boundary yMin] && $y < [$boundary yMax]} {
          [lindex [$region getGroups] 0] addInst $inst
          incr joined
          break
        }
      }
      if {[$inst getGroup] ne "NULL"} {
        break
      }
    }
  }
  return $joined
}
puts "place: [join_regions] repair cells joined their regions"
detailed_placement

# second repair
# Repair puts buffers on the straight line between driver and load, which often
# runs over a bank, and the legalizer then moves them far. A second pass sees
# the legal places and mends the wires that the move lengthened.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
puts "place: [join_regions] cells of the second repair joined their regions"
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $stage_dir/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/place_electrical.txt

# worst path of each link and unit
set bank_requests [get_pins -quiet u_bank_*/req_*]
set bank_responses [concat [get_pins -quiet u_bank_*/rsp_*] [get_pins -quiet u_bank_*/ft_rsp_out*]]
set path_groups [list \
  feed [list -from [get_cells -quiet u_input.*]] \
  request_links [list -to $bank_requests] \
  response_links [list -through $bank_responses] \
  resolver [list -to [get_cells -quiet u_resolver.*]] \
  export [list -to [concat [get_cells -quiet u_export_port.*] [get_ports exp_*]]] \
  result [list -to [concat [get_cells -quiet u_result_out.*] [get_ports res_*]]]]
set groups_report [open $stage_dir/place_groups.txt w]
foreach {name selection} $path_groups {
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$selection]
  if {![llength $paths]} {
    error "place: no paths for group $name"
  }
  set path [lindex $paths 0]
  set line [format "%-15s %8.1f ps  %s -> %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  puts "place: $line"
  puts $groups_report $line
}
close $groups_report
foreach {name selection} $path_groups {
  report_checks -path_delay max {*}$selection -fields {slew cap fanout} -digits 1 >> $stage_dir/place_group_paths.txt
}

write_db $stage_dir/place.odb
write_def $stage_dir/place.def

# trial global route for congestion
# The clock nets wait for the tree and are left out here.
global_route -allow_congestion -skip_large_fanout_nets 1000 -congestion_report_file $stage_dir/place_congestion.rpt -verbose
