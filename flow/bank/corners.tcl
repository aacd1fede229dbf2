# Timing corners and per-corner figures of the bank's back-end stages

proc corner_libraries {corner} {
  global platform
  set files {}
  foreach vt {L SL} {
    foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz OA_%sVT_%s_nldm_211120.lib.gz
                   SEQ_%sVT_%s_nldm_220123.lib SIMPLE_%sVT_%s_nldm_211120.lib.gz} {
      lappend files $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  # The SRAM has a typical view only; the constraints derate it by 10%.
  lappend files $platform/lib/NLDM/fakeram_256x128.lib
  return $files
}

# The common settings read the slow libraries before the database, so each corner
# becomes a scene over libraries that are already read. The first scene replaces
# the default one, so a session with one corner times that corner alone.
proc load_corners {corners} {
  foreach corner $corners {
    set files [corner_libraries $corner]
    if {$corner ne "SS"} {
      foreach file [lrange $files 0 end-1] {
        read_liberty $file
      }
    }
    define_scene $corner -liberty $files
  }
  set_layout_settings
}

# The scan enable is held by case analysis in each mode of the constraints. The
# layout leaves it free, so that shift paths (QN to SI) are timed at the
# functional period and get hold repair along with the functional ones.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
}

proc corner_slack {corner path_delay} {
  with_output_to_variable text {report_checks -path_delay $path_delay -scenes $corner -format slack_only}
  if {![regexp {(-?[0-9.]+)\s*$} $text -> slack]} {
    error "corner_slack: no slack for $corner $path_delay"
  }
  return $slack
}

proc corner_tns {corner path_delay} {
  with_output_to_variable text {
    report_checks -path_delay $path_delay -scenes $corner -slack_max 0 -format end \
      -group_path_count 1000000 -endpoint_path_count 1
  }
  set total 0.0
  set count 0
  foreach line [split $text \n] {
    if {[regexp {\s(-[0-9.]+)\s*\(VIOLATED\)\s*$} $line -> slack] || [regexp {^\S+\s.*\s(-[0-9.]+)\s*$} $line -> slack]} {
      set total [expr {$total + $slack}]
      incr count
    }
  }
  return [list $total $count]
}

# One line a corner: setup and hold slack, failing ends, skew, and the mean and
# spread of the register clock arrivals (the registers that sign-off averages, SRAMs left out).
proc report_corners {stage corners} {
  set arrivals [::clock_arrival::sinks clk]
  foreach corner $corners {
    lassign [corner_tns $corner max] setup_tns setup_failing
    lassign [corner_tns $corner min] hold_tns hold_failing
    with_output_to_variable skew_text {report_clock_skew -scenes $corner -clocks clk}
    set skew NA
    regexp {(-?[0-9.]+)\s+setup skew} $skew_text -> skew
    set latency 0.0
    set spread {0.0 0.0}
    if {[dict exists $arrivals $corner]} {
      set times [dict values [dict get $arrivals $corner]]
      set latency [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set spread [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    puts [format "%s %s: setup WNS %s TNS %.1f (%d ends), hold WNS %s TNS %.1f (%d ends), skew %s, register latency %.1f mean, %.1f to %.1f" \
      $stage $corner [corner_slack $corner max] $setup_tns $setup_failing [corner_slack $corner min] \
      $hold_tns $hold_failing $skew $latency {*}$spread]
  }
}

# A stage behind the tree: the corners, propagated clocks, and the constraints
# read again so that the port budgets count from the registers' mean arrival.
proc open_built_stage {odb corners} {
  global project level
  open_stage $odb
  load_corners $corners
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_sdc $project/constraints/$level.sdc
  set_propagated_clock [all_clocks]
  free_scan_enable
}
