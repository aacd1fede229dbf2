# Flat timing of bfc_top with its eight banks, one mode a run, both corners

set project [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/asap7

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set mode [setting FLAT_MODE func]
if {$mode ni {func shift}} {
  error "flat_timing: unknown mode $mode"
}
set build [setting FLAT_BUILD [file join $project [setting BFC_BUILD build]]]
set out_dir [setting FLAT_OUT $build/flat/$mode]
set top_netlist [setting FLAT_TOP_NETLIST $build/top/final.v]
set bank_netlist [setting FLAT_BANK_NETLIST $build/bank/final.v]
set sdc [setting FLAT_SDC $project/constraints/bfc_top.sdc]
set corners [setting FLAT_CORNERS {SS FF}]
if {[lindex $corners 0] ne "SS" || [llength [lsearch -all -inline -not -exact $corners FF]] != 1} {
  error "flat_timing: corners $corners, SS first and FF at most"
}
file mkdir $out_dir
set summary [open $out_dir/summary.txt w]

proc note {text} {
  puts "flat_timing: $text"
  puts $::summary $text
  flush $::summary
}

# libraries
# Each corner reads its own LVT and SLVT cells. The SRAM has one typical view,
# which both corners share.
proc corner_libraries {corner} {
  global platform
  set files {}
  foreach vt {L SL} {
    foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz OA_%sVT_%s_nldm_211120.lib.gz
                   SEQ_%sVT_%s_nldm_220123.lib SIMPLE_%sVT_%s_nldm_211120.lib.gz} {
      lappend files $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  lappend files $platform/lib/NLDM/fakeram_256x128.lib
  return $files
}

set libraries_read {}
foreach corner $corners {
  foreach file [corner_libraries $corner] {
    if {$file ni $libraries_read} {
      read_liberty $file
      lappend libraries_read $file
    }
  }
}

# netlists
foreach file [list $top_netlist $bank_netlist] {
  if {![file exists $file]} {
    error "flat_timing: no netlist $file"
  }
}
read_verilog $bank_netlist
read_verilog $top_netlist
link_design bfc_top
set banks [lsort [lmap cell [get_cells u_bank_*] {get_full_name $cell}]]
if {[llength $banks] != 8} {
  error "flat_timing: [llength $banks] bank instances, 8 expected"
}
note "mode $mode, top $top_netlist, banks $bank_netlist ([llength $banks] instances)"

# parasitics
# Sign-off's extraction of a level comes first, the back end's own after it.
# A level without either stops the check, because estimated or missing wires
# would pass paths that the layout fails.
proc level_spef {level stage corner} {
  global build
  set variable FLAT_[string toupper $stage]_SPEF
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    set candidates [list $::env($variable)]
  } else {
    set candidates [list $build/signoff/$level/parasitics/$corner.spef $build/$stage/final.spef]
  }
  foreach file $candidates {
    if {[file exists $file]} {
      return $file
    }
  }
  error "flat_timing: no parasitics for $level at $corner (looked for [join $candidates {, }])"
}

# scenes and parasitics
# The scenes come first, and each file is read for its own corner, so that the
# top's file and the eight copies of the bank's add up in one scene. The kit
# has one set of extraction rules, so the two corners' files are equal today.
set_mode $mode
foreach corner $corners {
  define_scene $corner -mode $mode -liberty [corner_libraries $corner]
}
foreach corner $corners {
  set top_spef [level_spef bfc_top top $corner]
  set bank_spef [level_spef bfc_bank bank $corner]
  read_spef -corner $corner $top_spef
  foreach bank $banks {
    read_spef -corner $corner -path $bank $bank_spef
  }
  note "parasitics at $corner: top $top_spef, banks $bank_spef"
}

# Every driver with a load must carry extracted wire. Tie cells are left out,
# because their nets share the cell's name and the reader can't place their
# coupling nodes, and so are outputs that drive nothing (a full adder's unused
# carry, for example).
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set listing [sta::redirect_string_end]
set missing {}
foreach line [split $listing \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  # Input ports are listed by name too; one that drives nothing (an unread
  # record bit) needs no wire.
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      error "flat_timing: the annotation report names $name, which is neither a pin nor a port"
    }
    set net [get_nets -quiet -of_objects $port]
    if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
      continue
    }
    lappend missing $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[string match TIE* [get_property [$pin instance] ref_name]]} {
    continue
  }
  if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    continue
  }
  lappend missing $name
}
if {[llength $missing]} {
  error "flat_timing: [llength $missing] drivers have loads and no parasitics, first [lindex $missing 0]"
}

# constraints
# The constraints measure the port budgets from the registers' mean clock
# arrival, so they are read once the scenes can be timed.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc -mode $mode $sdc
set_propagated_clock [all_clocks]

# slack per corner
set misses {}
note ""
note [format "%-6s %-5s %10s %12s" corner check WNS TNS]
foreach corner $corners {
  foreach {check side} {setup max hold min} {
    set wns [sta::worst_slack -scene $corner -$side]
    set tns [sta::total_negative_slack -scene $corner -$side]
    note [format "%-6s %-5s %10.1f %12.1f" $corner $check $wns $tns]
    if {$wns < 0} {
      lappend misses "$check at $corner"
    }
  }
}
note "failing endpoints: setup [sta::endpoint_violation_count max], hold [sta::endpoint_violation_count min]"

# worst paths
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 20 -format end > $out_dir/setup_$corner.txt
  report_checks -path_delay max -scenes $corner -format full_clock_expanded -fields {slew cap fanout} >> $out_dir/setup_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 20 -format end > $out_dir/hold_$corner.txt
  report_checks -path_delay min -scenes $corner -format full_clock_expanded -fields {slew cap fanout} >> $out_dir/hold_$corner.txt
}

# Late clock arrival at a register's clock pin in one scene.
proc clock_pin_arrival {pin scene} {
  set arrival ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] eq $scene && ($arrival eq "" || [$path arrival] > $arrival)} {
      set arrival [$path arrival]
    }
  }
  $paths finish
  return $arrival
}

# Slack, stage delay (launch clock pin to endpoint), start and end of the
# worst path, or an empty list where none is timed.
proc worst_path {scene side args} {
  set ends [find_timing_paths {*}$args -path_delay $side -scenes $scene]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  set start [[[$end path] start_path] pin]
  set delay ""
  set clock_pin [[$start instance] find_pin CLK]
  if {$clock_pin ne "NULL"} {
    set launch [clock_pin_arrival $clock_pin $scene]
    if {$launch ne ""} {
      set delay [format %.1f [sta::time_sta_ui [expr {[$end data_arrival_time] - $launch}]]]
    }
  }
  list [format %.1f [sta::time_sta_ui [$end slack]]] $delay [get_full_name $start] [get_full_name [$end pin]]
}

# bank boundaries
# A request leaves a hub register and ends at a bank's input register, for
# the outer banks through the inner bank's feedthrough. A response leaves
# the bank's response register for the hub. Scan chains cross at the bank's
# scan pins.
set links {
  request  {req_*}
  response {rsp_*}
  scan_in  {scan_in*}
  scan_out {scan_out*}
}
note ""
note "bank boundaries: setup slack and delay at SS, hold slack at FF and SS, worst setup path"
foreach bank $banks {
  foreach {link pattern} $links {
    set pins [get_pins -quiet $bank/$pattern]
    set setup [worst_path SS max -through $pins]
    if {![llength $setup]} {
      note [format "%-10s %-9s not timed" $bank $link]
      continue
    }
    set fast_hold [lindex [worst_path [lindex $corners end] min -through $pins] 0]
    set slow_hold [lindex [worst_path SS min -through $pins] 0]
    lassign $setup slack delay start end
    note [format "%-10s %-9s setup %7s delay %6s hold %6s %6s  %s -> %s" $bank $link $slack $delay $fast_hold $slow_hold $start $end]
  }
}

# bank stages
# The register groups of the path that a lookup takes through each bank, at
# SS, by their data pins, so that the scan inputs stay out. The response
# crossbar register is the response link above. The hub's request registers of bank k (table * 4 + column) are found by
# their flat bit numbers.
proc hub_request_registers {bank} {
  regexp {_([ab])([0-3])$} $bank -> table column
  set index [expr {($table eq "b" ? 4 : 0) + $column}]
  set cells {}
  foreach {field width} {valid 1 op 2 bucket 8 way 2 grant 1 entry 256} {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend cells {*}[get_cells "u_request_xbar.request_$field\[[expr {$index * $width + $bit}]\]*"]
    }
  }
  return $cells
}

if {$mode eq "func"} {
  note ""
  note "bank stages at SS: setup slack and delay of the worst path into each register group"
  foreach bank $banks {
    set macro_inputs [get_pins -of_objects [get_cells $bank/g_way*u_macro] -filter "direction == input"]
    set stages [list \
      request_crossbar [get_pins -of_objects [hub_request_registers $bank] -filter "name == D"] \
      input [get_pins $bank/in_*/D] \
      sram [concat [get_pins "$bank/sram_*/D $bank/ahead_takers*/D"] $macro_inputs] \
      read [get_pins "$bank/read_*/D $bank/g_way*read_word*/D"] \
      compare [get_pins $bank/cmp_*/D] \
      response [get_pins $bank/u_merge.rsp_*/D]]
    foreach {stage pins} $stages {
      lassign [worst_path SS max -to $pins] slack delay start end
      note [format "%-10s %-17s setup %7s delay %6s  %s -> %s" $bank $stage $slack $delay $start $end]
    }
  }
}

# verdict
note ""
if {[llength $misses]} {
  note "flat timing $mode: FAILED, negative [join $misses {, }]"
  close $summary
  exit 1
}
note "flat timing $mode: passed"
close $summary
