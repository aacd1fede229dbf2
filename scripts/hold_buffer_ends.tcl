# Setup-critical ends that carry hold buffers, in a level's final database
#   HOLD_ENDS_LEVEL=bank|top HOLD_ENDS_OUT=FILE, run in the layout tool from the project's root
#
# An end counts as setup-critical when its worst setup path at SS, on the
# final stage's extracted wires, has less than HOLD_ENDS_LIMIT_PS (50) of
# slack. It carries hold buffers when that path passes through a cell that
# hold repair added (its name starts with hold, its cell is a buffer). The
# file lists each such end with its slack, the buffers and their delay at SS,
# and ends in one line: hold_buffer_ends LEVEL: N of M setup-critical ends.

set level_name $::env(HOLD_ENDS_LEVEL)
if {$level_name ni {bank top}} {
  error "hold_buffer_ends: HOLD_ENDS_LEVEL is bank or top, not $level_name"
}
set level bfc_$level_name
source [file dirname [info script]]/../flow/common.tcl
if {$level_name eq "top"} {
  source $project/flow/top/views.tcl
}
source $project/flow/$level_name/corners.tcl
set limit 50.0
if {[info exists ::env(HOLD_ENDS_LIMIT_PS)]} {
  set limit $::env(HOLD_ENDS_LIMIT_PS)
}
set stage_dir $build_dir/$level_name
foreach file [list $stage_dir/final.odb $stage_dir/final.spef] {
  if {![file exists $file]} {
    error "hold_buffer_ends: no $file"
  }
}
if {$level_name eq "top"} {
  read_liberty $bank_lib
}
open_built_stage $stage_dir/final.odb {SS FF}
read_spef $stage_dir/final.spef

set paths [find_timing_paths -path_delay max -scenes SS -slack_max $limit -group_path_count 1000000 -endpoint_path_count 1]
set out [open $::env(HOLD_ENDS_OUT) w]
puts $out "# $level final database, setup at SS under $limit ps: end, slack, hold buffers on the worst path (delay at SS)"
set critical 0
set carrying 0
set ends {}
foreach path $paths {
  set end [get_full_name [get_property $path endpoint]]
  if {[dict exists $ends $end]} {
    continue
  }
  dict set ends $end 1
  incr critical
  set buffers {}
  set total 0.0
  set last_arrival ""
  set last_inst ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set inst [$pin instance]
    if {$inst ne "NULL" && $inst ne ""} {
      set name [get_full_name $inst]
      if {$name eq $last_inst && [string match hold* $name] && [string match BUF* [get_property $inst ref_name]]} {
        set delay [expr {$arrival - $last_arrival}]
        lappend buffers [format "%s %.1f" $name $delay]
        set total [expr {$total + $delay}]
      }
      set last_inst $name
    }
    set last_arrival $arrival
  }
  if {[llength $buffers]} {
    incr carrying
    puts $out [format "%s\t%.1f\t%d\t%.1f\t%s" $end [get_property $path slack] [llength $buffers] $total [join $buffers {, }]]
  }
}
puts $out "hold_buffer_ends $level: $carrying of $critical setup-critical ends"
close $out
puts "hold_buffer_ends $level: $carrying of $critical setup-critical ends (setup under $limit ps at SS) carry hold buffers"
