# bfc_top scan stitching by location after placement, through the bank chains

set level bfc_top
source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/corners.tcl
set stage_dir $build_dir/top
set bank_chains_file $build_dir/bank/scan_chains.txt
if {[info exists ::env(BANK_CHAINS)]} {
  set bank_chains_file $::env(BANK_CHAINS)
}

read_liberty $bank_lib
open_stage $stage_dir/place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}
proc port_location {name} {
  global block
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# old scan_en buffers
# Placement buffered scan_en like any other net. Those buffers are removed, with
# the parity of any inverter followed, and the tree is built anew below.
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

# clock domain of each scan flop
# A flop's clock is traced back through the clock gates to the clk or ring_clk
# port. The plain synchronizer flops are no scan flops and stay off the chains.
set core_clock [[$block findBTerm clk] getNet]
set ring_clock [[$block findBTerm ring_clk] getNet]
proc clock_source {net} {
  global core_clock ring_clock
  for {set depth 0} {$depth < 8} {incr depth} {
    if {$net eq $core_clock} {
      return clk
    }
    if {$net eq $ring_clock} {
      return ring_clk
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  lassign [pin_location [$inst findITerm CLK]] x y
  if {$source eq "clk"} {
    lappend core_flops [list $inst $x $y]
  } elseif {$source eq "ring_clk"} {
    lappend ring_flops [list $inst $x $y]
  } else {
    error "scan_stitch: [$inst getName] has no clock from clk or ring_clk"
  }
}
puts "scan_stitch: [llength $core_flops] scan flops on clk, [llength $ring_flops] on ring_clk"

# order by clock gate and location
# Flops are sorted along a Hilbert curve over the die, so that neighbours in a
# chain are close in both directions. The flops behind one clock gate are kept
# together, in the order of the curve, and the gates follow each other where
# their first flops lie on the curve. Flops of one gate share a subtree, and
# with the curve alone 5,400 shift paths between neighbours of different
# subtrees missed hold at the fast corner by up to 74 ps.
set die [$block getDieArea]
set grid 256
set step [expr {max([$die dx], [$die dy]) / double($grid)}]
proc hilbert_index {size x y} {
  set index 0
  for {set span [expr {$size / 2}]} {$span > 0} {set span [expr {$span / 2}]} {
    set right [expr {($x & $span) > 0}]
    set upper [expr {($y & $span) > 0}]
    incr index [expr {$span * $span * ((3 * $right) ^ $upper)}]
    if {!$upper} {
      if {$right} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}
proc curve_order {flops} {
  global grid step die
  set ranked {}
  foreach flop $flops {
    lassign $flop inst x y
    set across [expr {min($grid - 1, int(($x - [$die xMin]) / $step))}]
    set along [expr {min($grid - 1, int(($y - [$die yMin]) / $step))}]
    lappend ranked [list [hilbert_index $grid $across $along] $x $y $inst]
  }
  set gates [dict create]
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] {
    lassign $item index x y inst
    dict lappend gates [[$inst findITerm CLK] getNet] [list $inst $x $y]
  }
  return [concat {*}[dict values $gates]]
}
set core_order [curve_order $core_flops]
set ring_order [curve_order $ring_flops]

# bank chains
# Core chain c runs through chain c % 2 of bank c / 2, in the order below. Each
# bank chain is given the stretch of the curve whose centre lies nearest its
# scan_in pin, and that stretch is split at the flop nearest the pin, so the
# chain leaves the top's flops for the bank and comes back at one place.
set banks {u_bank_a0 u_bank_a1 u_bank_a2 u_bank_a3 u_bank_b0 u_bank_b1 u_bank_b2 u_bank_b3}
set core_chain_count 16
set ring_chain 16
set bank_pins {}
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
  set bank [$block findInst [lindex $banks [expr {$chain / 2}]]]
  if {$bank eq "NULL"} {
    error "scan_stitch: no bank [lindex $banks [expr {$chain / 2}]]"
  }
  set bank_chain [expr {$chain % 2}]
  set bank_in [$bank findITerm "scan_in\[$bank_chain\]"]
  set bank_out [$bank findITerm "scan_out\[$bank_chain\]"]
  if {$bank_in eq "NULL" || $bank_out eq "NULL"} {
    error "scan_stitch: [$bank getName] has no scan_in or scan_out\[$bank_chain\]"
  }
  lappend bank_pins [list $bank $bank_chain $bank_in $bank_out]
}

set total [llength $core_order]
set stretches {}
for {set stretch 0} {$stretch < $core_chain_count} {incr stretch} {
  set first [expr {$stretch * $total / $core_chain_count}]
  set last [expr {($stretch + 1) * $total / $core_chain_count - 1}]
  lappend stretches [lrange $core_order $first $last]
}
set pairs {}
for {set stretch 0} {$stretch < $core_chain_count} {incr stretch} {
  set members [lindex $stretches $stretch]
  set centre [list [expr {[tcl::mathop::+ {*}[lmap item $members {lindex $item 1}]] / [llength $members]}] \
    [expr {[tcl::mathop::+ {*}[lmap item $members {lindex $item 2}]] / [llength $members]}]]
  for {set chain 0} {$chain < $core_chain_count} {incr chain} {
    set pin [pin_location [lindex $bank_pins $chain 2]]
    lappend pairs [list [distance $centre $pin] $stretch $chain]
  }
}
set stretch_of [dict create]
set taken [dict create]
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair length stretch chain
  if {[dict exists $stretch_of $chain] || [dict exists $taken $stretch]} {
    continue
  }
  dict set stretch_of $chain $stretch
  dict set taken $stretch 1
}

# Each stretch runs from the end nearer its scan_in port, and keeps at least
# one of the top's flops on each side of the bank.
set heads {}
set tails {}
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
  set members [lindex $stretches [dict get $stretch_of $chain]]
  set port [port_location "scan_in\[$chain\]"]
  if {[distance [lrange [lindex $members end] 1 2] $port] < [distance [lrange [lindex $members 0] 1 2] $port]} {
    set members [lreverse $members]
  }
  set pin [pin_location [lindex $bank_pins $chain 2]]
  set split 0
  set best Inf
  for {set i 0} {$i < [llength $members] - 1} {incr i} {
    set gap [distance [lrange [lindex $members $i] 1 2] $pin]
    if {$gap < $best} {
      set best $gap
      set split $i
    }
  }
  lappend heads [lmap item [lrange $members 0 $split] {lindex $item 0}]
  lappend tails [lmap item [lrange $members [expr {$split + 1}] end] {lindex $item 0}]
}

# lockup latches
# A chain that crosses between the top's tree and the bank's own tree gets a
# latch that is open while clk is low. It holds the bit for half a period past
# the launching edge, so hold across the crossing does not depend on the skew
# between the trees. The latches of the inner banks stand in the hub beside
# the pins. The outer banks' pins face the channel, which has no rows, so their
# latches stand in the row gap next to it.
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set hub [$block findGroup hub]
set gap_bottom [[[$block findInst u_bank_b0] getBBox] yMax]
set gap_top [[[$block findInst u_bank_a0] getBBox] yMin]
proc lockup_place {bank iterm} {
  global dbu gap_bottom gap_top
  lassign [pin_location $iterm] x y
  set box [$bank getBBox]
  if {[string match {*[03]} [$bank getName]]} {
    if {[string match *_a* [$bank getName]]} {
      set y [expr {$gap_top - round(1.2 * $dbu)}]
    } else {
      set y [expr {$gap_bottom + round(0.6 * $dbu)}]
    }
    if {$x >= [$box xMax]} {
      set x [expr {$x + round(4.0 * $dbu)}]
    } else {
      set x [expr {$x - round(4.0 * $dbu)}]
    }
    return [list $x $y 0]
  }
  if {$x >= [$box xMax]} {
    set x [expr {$x + round(1.5 * $dbu)}]
  } else {
    set x [expr {$x - round(2.5 * $dbu)}]
  }
  return [list $x $y 1]
}
proc add_lockup {name bank iterm input output} {
  global block lockup_master core_clock hub
  set latch [odb::dbInst_create $block $lockup_master $name]
  lassign [lockup_place $bank $iterm] x y in_hub
  $latch setLocation [expr {round($x)}] [expr {round($y)}]
  $latch setPlacementStatus PLACED
  if {$in_hub} {
    $hub addInst $latch
  }
  [$latch findITerm CLK] connect $core_clock
  [$latch findITerm D] connect $input
  [$latch findITerm Q] connect $output
  return $latch
}

# old scan inputs
# SI of every scan flop and scan_in of every bank are tied low until now. The
# ties that lose all their loads are removed at the end.
set old_ties {}
# The outer banks' common tie nets are dont_touch, so the mark is lifted for the
# disconnect and put back.
proc take_off {iterm} {
  global old_ties
  set old [$iterm getNet]
  if {$old eq "NULL"} {
    return
  }
  lappend old_ties $old
  set held [$old isDoNotTouch]
  $old setDoNotTouch 0
  $iterm disconnect
  $old setDoNotTouch $held
}
proc shift_net {inst} {
  global block
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]__scan_out"]
    $output connect $net
  }
  return $net
}
proc stitch {previous members} {
  foreach inst $members {
    set shift_in [$inst findITerm SI]
    take_off $shift_in
    $shift_in connect $previous
    set previous [shift_net $inst]
  }
  return $previous
}

# The scan_out port keeps its output buffer, which now takes the chain's end.
proc end_chain {chain previous} {
  global block old_ties
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_out eq "NULL"} {
    error "scan_stitch: no port scan_out\[$chain\]"
  }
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
proc start_chain {chain} {
  global block
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL"} {
    error "scan_stitch: no port scan_in\[$chain\]"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  return $net
}

# stitching
# SDFH has only QN, so every flop inverts the chain. The latches and the port
# buffers do not invert.
set lockups {}
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
  lassign [lindex $bank_pins $chain] bank bank_chain bank_in bank_out
  set previous [stitch [start_chain $chain] [lindex $heads $chain]]

  take_off $bank_in
  set into_bank [odb::dbNet_create $block "scan_lockup_in${chain}_net"]
  $bank_in connect $into_bank
  lappend lockups [add_lockup "scan_lockup_in$chain" $bank $bank_in $previous $into_bank]

  set from_bank [$bank_out getNet]
  if {$from_bank eq "NULL"} {
    set from_bank [odb::dbNet_create $block "[$bank getName]_scan_out$bank_chain"]
    $bank_out connect $from_bank
  }
  set back [odb::dbNet_create $block "scan_lockup_out${chain}_net"]
  lappend lockups [add_lockup "scan_lockup_out$chain" $bank $bank_out $from_bank $back]

  end_chain $chain [stitch $back [lindex $tails $chain]]
}
end_chain $ring_chain [stitch [start_chain $ring_chain] [lmap item $ring_order {lindex $item 0}]]
foreach latch $lockups {
  set_dont_touch [get_cells [$latch getName]]
}
puts "scan_stitch: [llength $lockups] lockup latches"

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
for {set chain 0} {$chain <= $ring_chain} {incr chain} {
  lassign [port_location "scan_in\[$chain\]"] x y
  insert_buffer -net "scan_in\[$chain\]" -buffer_cell $input_buffer \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu - 2.0}]] \
    -buffer_name "scan_in_buffer$chain" -net_name "scan_in_buffered$chain"
}

# scan_en tree
# The enable pins are split into tiles of about 13 um, and each tile gets a leaf
# buffer for every 40 pins. A buffer for each group of three by three tiles
# drives the leaves, and one buffer at the pin drives the groups. Repair below
# mends only what breaks a limit.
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
  lassign [pin_location $iterm] x y
  dict lappend tiles [list [expr {int($x / $tile)}] [expr {int($y / $tile)}]] [list $x $y $iterm]
}
lassign [port_location scan_en] x y
set root_net [add_buffer $root_cell scan_en_root $x [expr {$y - 3.0 * $dbu}] $scan_enable]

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
# scan_en is held by case analysis in the constraints, and a constant net shows
# no slew to repair, so it is freed first.
free_scan_enable
estimate_parasitics -placement
repair_design

# New cells join the region they stand in, so that the legalizer keeps them
# there. Those in the open row gap stay in none.
set joined 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach region [$block getRegions] {
    set boundary [lindex [$region getBoundaries] 0]
    if {$x >= [$boundary xMin] && $x < [$boundary xMax] && $y >= [$boundary yMin] && $y < [$boundary yMax]} {
      [lindex [$region getGroups] 0] addInst $inst
      incr joined
      break
    }
  }
}
puts "scan_stitch: $joined new cells joined their regions"
detailed_placement
check_placement -verbose

# chain list for the scan shift test
# The bank's stretch is copied from the bank's own list, with the bank's
# instance name and a slash in front of each flop.
set bank_members [dict create]
set listing [open $bank_chains_file r]
while {[gets $listing line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [split $line] bank_chain position name
  dict lappend bank_members $bank_chain $name
}
close $listing
foreach bank_chain {0 1} {
  if {![dict exists $bank_members $bank_chain]} {
    error "scan_stitch: $bank_chains_file has no chain $bank_chain"
  }
}
set listing [open $stage_dir/stitch_chains.txt w]
puts $listing "# chain position instance"
puts $listing "# scan_in drives position 0. SDFH has only QN, so the flop at position p holds the bit"
puts $listing "# shifted in p cycles earlier, inverted p times, and scan_out inverts once more."
puts $listing "# A bank's flops are named bank/flop. The lockup latches at the banks' pins are"
puts $listing "# transparent while clk is low and neither delay nor invert a bit, so they have no position."
set lengths {}
for {set chain 0} {$chain <= $ring_chain} {incr chain} {
  if {$chain == $ring_chain} {
    set names [lmap item $ring_order {[lindex $item 0] getName}]
  } else {
    lassign [lindex $bank_pins $chain] bank bank_chain
    set names [concat \
      [lmap inst [lindex $heads $chain] {$inst getName}] \
      [lmap name [dict get $bank_members $bank_chain] {string cat [$bank getName] / $name}] \
      [lmap inst [lindex $tails $chain] {$inst getName}]]
  }
  set position 0
  foreach name $names {
    puts $listing "$chain $position $name"
    incr position
  }
  lappend lengths $position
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
for {set chain 0} {$chain <= $ring_chain} {incr chain} {
  if {$chain == $ring_chain} {
    set top_count [llength $ring_order]
    set where "ring_clk flops"
  } else {
    set top_count [expr {[llength [lindex $heads $chain]] + [llength [lindex $tails $chain]]}]
    lassign [lindex $bank_pins $chain] bank bank_chain
    set where "[llength [lindex $heads $chain]] top, [$bank getName] chain $bank_chain, [llength [lindex $tails $chain]] top"
  }
  puts "scan_stitch: chain $chain of [lindex $lengths $chain] flops ($where)"
}
report_design_area

write_db $stage_dir/stitch.odb
