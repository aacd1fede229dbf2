# bfc_bank scan stitching by location after global placement, with a new scan_en tree

set level bfc_bank
source [file dirname [info script]]/../common.tcl
set stage_dir $build_dir/bank
open_stage $stage_dir/place.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 2

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# old scan_en buffers
# Synthesis left deep buffer chains on scan_en, and the timing-driven placement
# adds buffer trees with inverter pairs. They are removed, and the tree is built
# anew below once the chains are stitched. Inverters, clock inverters among
# them (the placement's repair picks those too), are followed with their
# parity, and a pin that would need the inverted enable stops the stage.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_stitch: no net scan_en"
}
set enable_pins {}
set enable_buffers {}
set pending [list [list $scan_enable 0]]
while {[llength $pending]} {
  lassign [lindex $pending 0] net inverted
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      lappend enable_buffers $inst
      lappend pending [list [output_net $inst] $inverted]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      lappend enable_buffers $inst
      lappend pending [list [output_net $inst] [expr {!$inverted}]]
    } elseif {$inverted} {
      error "scan_stitch: [$inst getName]/[[$iterm getMTerm] getName] takes the inverted scan_en"
    } else {
      lappend enable_pins $iterm
    }
  }
}
foreach iterm $enable_pins {
  $iterm disconnect
  $iterm connect $scan_enable
}
foreach inst $enable_buffers {
  set net [output_net $inst]
  odb::dbInst_destroy $inst
  if {$net ne "NULL" && $net ne $scan_enable} {
    odb::dbNet_destroy $net
  }
}
puts "scan_stitch: scan_en has [llength $enable_pins] loads, [llength $enable_buffers] old buffers removed"

# scan flops
# Synchronizer stages are plain flops and stay out of the chains. The name test
# below also keeps a first stage from ending a chain, should one ever be scanned.
set first_stage {(^|[./])stage1(\[|$)}
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
if {[llength $flops] < $chain_count} {
  error "scan_stitch: only [llength $flops] scan flops"
}

# order by location
# Flops are sorted along a Hilbert curve over the die, which keeps neighbours in
# the chain close in both directions. The curve is turned so that it starts and
# ends on the east edge, where the scan pins are.
set die [$block getDieArea]
set grid 256
set step [expr {max([$die dx], [$die dy]) / double($grid)}]
source [file dirname [info script]]/../scan_curve.tcl
set ranked {}
foreach flop $flops {
  lassign $flop inst x y
  set along [expr {min($grid - 1, int($y / $step))}]
  set across [expr {min($grid - 1, int(([$die xMax] - $x) / $step))}]
  lappend ranked [list [hilbert_index $grid $along $across] $x $y $inst]
}
set ranked [lsort -integer -index 0 [lsort -integer -index 1 $ranked]]
set order [lmap item $ranked {lindex $item 3}]

# chains of equal length
set chains {}
set total [llength $order]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set members [lrange $order $first $last]
  set moves 0
  while {[regexp $first_stage [[lindex $members end] getName]]} {
    if {[incr moves] >= [llength $members]} {
      error "scan_stitch: chain $chain holds only synchronizer first stages"
    }
    set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
  }
  lappend chains $members
}

# stitching
# SDFH has only QN, so every flop inverts the chain: a bit shifted in at scan_in
# comes out of scan_out inverted when the chain is odd in length.
set old_ties {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_stitch: no port scan_in\[$chain\] or scan_out\[$chain\]"
  }
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach inst [lindex $chains $chain] {
    set shift_in [$inst findITerm SI]
    set old [$shift_in getNet]
    if {$old ne "NULL"} {
      lappend old_ties $old
      $shift_in disconnect
    }
    $shift_in connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]__scan_out"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The scan_out port keeps its output buffer, which now takes the last flop.
  set port_net [$scan_out getNet]
  set driver [$port_net getFirstOutput]
  if {$driver eq "NULL"} {
    error "scan_stitch: scan_out\[$chain\] has no driver"
  }
  set driver_inst [$driver getInst]
  if {[string match BUF* [[$driver_inst getMaster] getName]]} {
    set buffer_in [$driver_inst findITerm A]
    lappend old_ties [$buffer_in getNet]
    $buffer_in disconnect
    $buffer_in connect $previous
  } else {
    lappend old_ties $port_net
    $driver disconnect
    $scan_out disconnect
    odb::dbNet_destroy $port_net
    $scan_out connect $previous
  }
}

# unused tie cells
set removed 0
foreach net [lsort -unique $old_ties] {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} {
    continue
  }
  foreach inst $ties {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  odb::dbNet_destroy $net
}
puts "scan_stitch: $removed tie cells removed"

# scan input buffers
set input_buffer BUFx2_ASAP7_75t_L
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {double([$box xMin]) / $dbu - 2.0}]
  set y [expr {double([$box yMin]) / $dbu}]
  insert_buffer -net "scan_in\[$chain\]" -buffer_cell $input_buffer -location [list $x $y] \
    -buffer_name "scan_in_buffer$chain" -net_name "scan_in_buffered$chain"
}

# scan_en tree
# The enable pins are split into tiles of about 13 um, and each tile gets a leaf
# buffer for every 40 pins. A buffer for each group of three by three tiles drives
# the leaves, and one buffer at the pin drives the groups, so every pin is three
# buffers from the port. Repair afterwards mends only what breaks a limit.
set leaf_cell BUFx4_ASAP7_75t_L
set group_cell BUFx8_ASAP7_75t_L
set root_cell BUFx12_ASAP7_75t_L
set tile [expr {13.4 * $dbu}]
set leaf_load 40

proc add_buffer {master name x y input} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block "${name}_net"]
  [$inst findITerm Y] connect $output
  return $output
}
proc centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

set tiles [dict create]
foreach iterm $enable_pins {
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend tiles [list [expr {int($x / $tile)}] [expr {int($y / $tile)}]] [list $x $y $iterm]
}

set root_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set root_net [add_buffer $root_cell scan_en_root [expr {[$root_box xMin] - 3.0 * $dbu}] [$root_box yMin] $scan_enable]

set groups [dict create]
dict for {key pins} $tiles {
  lassign $key column row
  dict lappend groups [list [expr {$column / 3}] [expr {$row / 3}]] $pins
}
set group_count 0
set leaf_count 0
dict for {key tile_list} $groups {
  set leaves {}
  foreach pins $tile_list {
    set pins [lsort -integer -index 0 $pins]
    set pieces [expr {([llength $pins] + $leaf_load - 1) / $leaf_load}]
    for {set piece 0} {$piece < $pieces} {incr piece} {
      set first [expr {$piece * [llength $pins] / $pieces}]
      set last [expr {($piece + 1) * [llength $pins] / $pieces - 1}]
      lappend leaves [lrange $pins $first $last]
    }
  }
  set leaf_places [lmap leaf $leaves {centre $leaf}]
  lassign [centre $leaf_places] x y
  set group_net [add_buffer $group_cell "scan_en_group$group_count" $x $y $root_net]
  foreach leaf $leaves place $leaf_places {
    lassign $place x y
    set leaf_net [add_buffer $leaf_cell "scan_en_leaf$leaf_count" $x $y $group_net]
    foreach pin $leaf {
      set iterm [lindex $pin 2]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    incr leaf_count
  }
  incr group_count
}
puts "scan_stitch: scan_en tree of 1 root, $group_count group and $leaf_count leaf buffers"
global_connect

# legalization and limits
# The port is under case analysis in the functional constraints, so the layout
# tool's hook names the option that lets repair buffer its nets.
set case_port_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)/bank_stitch.tcl
}
estimate_parasitics -placement
repair_design {*}$case_port_options
detailed_placement
check_placement -verbose

# chain list for the scan shift test
set listing [open $stage_dir/stitch_chains.txt w]
puts $listing "# chain position instance"
puts $listing "# scan_in drives position 0. SDFH has only QN, so the flop at position p holds the bit"
puts $listing "# shifted in p cycles earlier, inverted p times, and scan_out inverts once more."
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set position 0
  foreach inst [lindex $chains $chain] {
    puts $listing "$chain $position [$inst getName]"
    incr position
  }
}
close $listing

# reports
proc tree_depth {net} {
  set depth 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] || [string match INV* [[$inst getMaster] getName]]} {
      lassign [tree_depth [output_net $inst]] below count
      set depth [expr {max($depth, $below + 1)}]
      incr loads $count
    } else {
      incr loads
    }
  }
  return [list $depth $loads]
}
lassign [tree_depth $scan_enable] depth loads
puts "scan_stitch: scan_en tree $depth levels deep over $loads loads"
foreach members $chains {
  set length 0.0
  for {set i 1} {$i < [llength $members]} {incr i} {
    lassign [[lindex $members [expr {$i - 1}]] getLocation] x0 y0
    lassign [[lindex $members $i] getLocation] x1 y1
    set length [expr {$length + (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  }
  puts [format "scan_stitch: chain of %d flops, %.0f um flop to flop" [llength $members] $length]
}
report_design_area

write_db $stage_dir/stitch.odb
