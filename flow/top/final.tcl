# bfc_top final database, DEF, netlist and extracted timing at both corners

set level bfc_top
source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/corners.tcl
set stage_dir $build_dir/top
set corners {SS FF}
open_built_stage $stage_dir/eco.odb $corners
set block [ord::get_db_block]

# chain check
# Each chain is traced in the database from its scan_in port, through buffers,
# lockup latches and the bank's own chain, to its scan_out port, and must list
# the flops of stitch_chains.txt in their order. Buffers of the hold repair on
# the shift paths are passed through.
set listed [dict create]
set listing [open $stage_dir/stitch_chains.txt r]
while {[gets $listing line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [split $line] chain position name
  dict lappend listed $chain $name
}
close $listing
proc chain_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend found [list bank $iterm]
      } elseif {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}
proc trace_chain {chain} {
  global block listed
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set names {}
  set latches 0
  while {1} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      error "final: chain $chain has [llength $loads] scan loads after [llength $names] flops"
    }
    lassign [lindex $loads 0] kind item
    switch $kind {
      port {
        if {$item ne "scan_out\[$chain\]"} {
          error "final: chain $chain ends at $item"
        }
        break
      }
      flop {
        lappend names [$item getName]
        set net [[$item findITerm QN] getNet]
      }
      latch {
        incr latches
        set net [[$item findITerm Q] getNet]
      }
      bank {
        set bank [[$item getInst] getName]
        regexp {\[([0-9]+)\]} [[$item getMTerm] getName] -> bank_chain
        foreach name [dict get $listed $chain] {
          if {[string match $bank/* $name]} {
            lappend names $name
          }
        }
        set net [[[$item getInst] findITerm "scan_out\[$bank_chain\]"] getNet]
      }
    }
    if {$net eq "NULL"} {
      error "final: chain $chain breaks after [llength $names] flops"
    }
  }
  if {$names ne [dict get $listed $chain]} {
    error "final: chain $chain in the database differs from stitch_chains.txt"
  }
  puts "final: chain $chain traced, [llength $names] flops and $latches lockup latches as listed"
}
foreach chain [lsort -integer [dict keys $listed]] {
  trace_chain $chain
}

# The database and DEF are written before extraction, which drops the router's patches.
write_db $stage_dir/final.odb
write_def $stage_dir/final.def
write_verilog $stage_dir/final.v
write_verilog -include_pwr_gnd -remove_cells {FILLER*} $stage_dir/final_pg.v
write_sdc $stage_dir/final.sdc

# extracted timing
# The kit has one set of extraction rules, so both corners share the parasitics.
# The banks are timed by their views, so their own wires are not in this SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/final.spef
read_spef $stage_dir/final.spef
report_corners final $corners
report_checks -path_delay max -scenes SS -group_path_count 10 -format end > $stage_dir/final_paths.txt
report_checks -path_delay min -scenes FF -group_path_count 10 -format end >> $stage_dir/final_paths.txt
report_checks -path_delay max -scenes SS -fields {slew cap fanout} -digits 1 > $stage_dir/final_worst.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/final_limits.txt
report_clock_latency -clocks clk
report_clock_latency -clocks ring_clk

# cell count and utilization, fillers and taps left out of the count
set cells 0
set fillers 0
set taps 0
set banks 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} {
    incr fillers
  } elseif {[string match TAPCELL* $master]} {
    incr taps
  } elseif {[[$inst getMaster] isBlock]} {
    incr banks
  } else {
    incr cells
  }
}
puts "final: $cells cells, $banks banks, $taps taps, $fillers fillers"
report_design_area
