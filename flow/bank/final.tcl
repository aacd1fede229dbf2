# bfc_bank final database, DEF, netlist and extracted timing at both corners

set level bfc_bank
source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/corners.tcl
set stage_dir $build_dir/bank
set corners {SS FF}
open_built_stage $stage_dir/route.odb $corners
set block [ord::get_db_block]

# The database and DEF are written before extraction, which drops the router's patches.
write_db $stage_dir/final.odb
write_def $stage_dir/final.def
write_verilog $stage_dir/final.v
write_verilog -include_pwr_gnd -remove_cells {FILLER*} $stage_dir/final_pg.v
write_sdc $stage_dir/final.sdc

# extracted timing
# The kit has one set of extraction rules, so both corners share the parasitics.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/final.spef
read_spef $stage_dir/final.spef
report_corners final $corners
report_checks -path_delay max -scenes SS -group_path_count 10 -format end > $stage_dir/final_paths.txt
report_checks -path_delay min -scenes FF -group_path_count 10 -format end >> $stage_dir/final_paths.txt
report_checks -path_delay max -scenes SS -fields {slew cap fanout} -digits 1 > $stage_dir/final_worst.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/final_limits.txt
report_clock_latency -clocks clk

# cell count and utilization, fillers and taps left out of the count
set cells 0
set fillers 0
set taps 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} {
    incr fillers
  } elseif {[string match TAPCELL* $master]} {
    incr taps
  } elseif {![[$inst getMaster] isBlock]} {
    incr cells
  }
}
puts "final: $cells cells, $taps taps, $fillers fillers"
report_design_area
