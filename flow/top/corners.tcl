# bfc_top timing corners with the bank's own views, and per-corner figures of the back-end stages

set bank_fast_lib $build_dir/bank/views/bfc_bank_FF.lib
if {[info exists ::env(BANK_FAST_LIB)]} {
  set bank_fast_lib $::env(BANK_FAST_LIB)
}

proc corner_libraries {corner} {
  global platform bank_lib bank_fast_lib
  set files {}
  foreach vt {L SL} {
    foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz OA_%sVT_%s_nldm_211120.lib.gz
                   SEQ_%sVT_%s_nldm_220123.lib SIMPLE_%sVT_%s_nldm_211120.lib.gz} {
      lappend files $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  lappend files $platform/lib/NLDM/fakeram_256x128.lib
  if {$corner eq "SS"} {
    lappend files $bank_lib
  } else {
    lappend files $bank_fast_lib
  }
  return $files
}

# The slow cell libraries and the bank's slow view are read before the
# database. Each corner then becomes a scene over libraries already read.
proc load_corners {corners} {
  foreach corner $corners {
    set files [corner_libraries $corner]
    if {$corner ne "SS"} {
      foreach file $files {
        if {![string match *fakeram* $file]} {
          read_liberty $file
        }
      }
    }
    define_scene $corner -liberty $files
  }
  set_layout_settings
}

# The constraints hold scan_en in each mode. The layout leaves it free, so that
# the shift paths (QN to SI) are timed at the functional period and get hold
# repair too. The port's own paths are never timed at sign-off, where it is
# constant in both modes, so they are cut here. Timed at the functional period
# they missed by 430 ps into the ring_clk flops, where setup repair spent its
# effort for nothing.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

# The report gives one slack per path group (clk, ring_clk and the bounded
# crossings), and the worst of them counts.
proc corner_slack {corner path_delay} {
  with_output_to_variable text {report_checks -path_delay $path_delay -scenes $corner -format slack_only}
  set slacks {}
  foreach line [split $text \n] {
    if {[regexp {^\S.*\s(-?[0-9]+\.[0-9]+)\s*$} $line -> slack]} {
      lappend slacks $slack
    }
  }
  if {![llength $slacks]} {
    error "corner_slack: no slack for $corner $path_delay"
  }
  return [tcl::mathfunc::min {*}$slacks]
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

# Clock arrival at the banks' clk pins, midway between early and late.
proc bank_clock_arrivals {corner} {
  set times {}
  foreach pin [get_pins u_bank_*/clk] {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "bank_clock_arrivals: no clk arrival at [get_full_name $pin] for $corner"
    }
    lappend times [expr {($early + $late) / 2}]
  }
  return $times
}

proc spread {times} {
  if {![llength $times]} {
    return {0.0 0.0 0.0}
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# One line a corner: setup and hold slack, failing ends, and the clk arrivals at
# the top's registers and at the bank pins, as mean, earliest and latest.
proc report_corners {stage corners} {
  set arrivals [::clock_arrival::sinks clk]
  foreach corner $corners {
    lassign [corner_tns $corner max] setup_tns setup_failing
    lassign [corner_tns $corner min] hold_tns hold_failing
    set registers {0.0 0.0 0.0}
    if {[dict exists $arrivals $corner]} {
      set registers [spread [dict values [dict get $arrivals $corner]]]
    }
    set banks [spread [bank_clock_arrivals $corner]]
    puts [format "%s %s: setup WNS %s TNS %.1f (%d ends), hold WNS %s TNS %.1f (%d ends), registers %.1f mean, %.1f to %.1f, bank pins %.1f mean, %.1f to %.1f" \
      $stage $corner [corner_slack $corner max] $setup_tns $setup_failing [corner_slack $corner min] \
      $hold_tns $hold_failing {*}$registers {*}$banks]
  }
}

# A stage behind the tree: both corners, propagated clocks, and the constraints
# read again so that the port budgets count from the registers' mean arrival.
proc open_built_stage {odb corners} {
  global project level bank_lib
  read_liberty $bank_lib
  open_stage $odb
  load_corners $corners
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_sdc $project/constraints/$level.sdc
  set_propagated_clock [all_clocks]
  free_scan_enable
}
