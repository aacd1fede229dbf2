# bfc_top floorplan check: outline, bank orientations, channels, keep-outs,
# pin sides and routing layers of a floorplanned or placed database.
#   run in the layout tool: make check-floorplan-top

set project [file normalize [file dirname [info script]]/..]
set database $project/build/top/place.odb
if {[info exists ::env(BFC_BUILD)] && $::env(BFC_BUILD) ne ""} {
  set database [file join $project $::env(BFC_BUILD)]/top/place.odb
}
if {[info exists ::env(FLOORPLAN_DB)]} {
  set database $::env(FLOORPLAN_DB)
}
if {![file exists $database]} {
  puts "check_floorplan_top: FAIL, no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set misses 0

proc figure {name value ok {unit ""}} {
  global misses
  set verdict [expr {$ok ? "ok" : "MISS"}]
  puts [format "check_floorplan_top: %-34s %12s %-3s %s" $name $value $unit $verdict]
  if {!$ok} {
    incr misses
  }
}

proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# outline
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set ratio [expr {$die_width / $die_height}]
figure "die width" [format %.3f $die_width] [expr {abs($die_width - 723.456) <= 10.0}] um
figure "die height" [format %.3f $die_height] [expr {abs($die_height - 327.0) <= 10.0}] um
figure "outline ratio" [format %.3f $ratio] [expr {abs($ratio - 2.2) <= 0.05}]

# banks
set planned {
  u_bank_a0 {R0 0 north} u_bank_a1 {R0 1 north} u_bank_a2 {MY 2 north} u_bank_a3 {MY 3 north}
  u_bank_b0 {MX 0 south} u_bank_b1 {MX 1 south} u_bank_b2 {R180 2 south} u_bank_b3 {R180 3 south}
}
set boxes {}
set banks_found 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bfc_bank"} {
    incr banks_found
  }
}
figure "banks" $banks_found [expr {$banks_found == 8}]
dict for {name plan} $planned {
  lassign $plan orient column row
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    figure "$name" missing 0
    continue
  }
  set box [$inst getBBox]
  dict set boxes $name [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  figure "$name orientation" [$inst getOrient] [expr {[$inst getOrient] eq $orient}]
  set status [$inst getPlacementStatus]
  figure "$name placement" $status [expr {$status in {FIRM LOCKED COVER}}]
}
if {[dict size $boxes] != 8} {
  puts "check_floorplan_top: FAIL, banks missing"
  exit 1
}
proc edge {name index} {
  global boxes
  return [lindex [dict get $boxes $name] $index]
}
foreach table {a b} {
  for {set column 0} {$column < 3} {incr column} {
    set west u_bank_$table$column
    set east u_bank_$table[expr {$column + 1}]
    if {[edge $west 2] > [edge $east 0] + 1e-6} {
      figure "columns $west $east" overlap 0
    }
  }
}

# channels and hub
foreach table {a b} {
  set west_channel [expr {[edge u_bank_${table}1 0] - [edge u_bank_${table}0 2]}]
  set east_channel [expr {[edge u_bank_${table}3 0] - [edge u_bank_${table}2 2]}]
  figure "channel 0-1, table $table" [format %.3f $west_channel] [expr {$west_channel >= 0 && $west_channel <= 8.0 + 1e-6}] um
  figure "channel 2-3, table $table" [format %.3f $east_channel] [expr {$east_channel >= 0 && $east_channel <= 8.0 + 1e-6}] um
}
set hub_left [edge u_bank_a1 2]
set hub_right [edge u_bank_a2 0]
set hub_width [expr {$hub_right - $hub_left}]
figure "hub width" [format %.3f $hub_width] [expr {$hub_width >= 60.0 && $hub_width <= 64.0}] um
figure "hub edges, tables a and b" [format %.3f [expr {abs([edge u_bank_b1 2] - $hub_left) + abs([edge u_bank_b2 0] - $hub_right)}]] \
  [expr {abs([edge u_bank_b1 2] - $hub_left) < 1e-6 && abs([edge u_bank_b2 0] - $hub_right) < 1e-6}] um
set gap_bottom [tcl::mathfunc::max {*}[lmap name {u_bank_b0 u_bank_b1 u_bank_b2 u_bank_b3} {edge $name 3}]]
set gap_top [tcl::mathfunc::min {*}[lmap name {u_bank_a0 u_bank_a1 u_bank_a2 u_bank_a3} {edge $name 1}]]
set row_gap [expr {$gap_top - $gap_bottom}]
figure "row gap" [format %.3f $row_gap] [expr {$row_gap > 0 && $row_gap <= 12.0 + 1e-6}] um

# keep-outs
# Outside the hub, cells may stand only in the row gap, and there only as
# repeaters, edge units or tie cells, and in the tie rows beside the outer
# banks, and there only as tie cells. Every member of a region must stand in
# its region's box, the hub column included.
set edge_units {u_input.* u_result_out.* u_export_port.*}
set edge_groups {west_edge result_feed east_edge}
set region_boxes {}
foreach region [$block getRegions] {
  foreach boundary [$region getBoundaries] {
    dict lappend region_boxes [$region getName] [list [$boundary xMin] [$boundary yMin] [$boundary xMax] [$boundary yMax]]
  }
}
foreach name [concat hub $edge_groups] {
  figure "region $name" [expr {[dict exists $region_boxes $name] ? "present" : "missing"}] [dict exists $region_boxes $name]
}
set strays 0
set stray_example ""
foreach group [$block getGroups] {
  set name [$group getName]
  if {![dict exists $region_boxes $name]} {
    continue
  }
  foreach inst [$group getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set inside 0
    foreach bounds [dict get $region_boxes $name] {
      lassign $bounds x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set inside 1
      }
    }
    if {!$inside} {
      incr strays
      if {$stray_example eq ""} {
        set stray_example "[$inst getName] of $name at [format {%.3f %.3f} [um $x] [um $y]]"
      }
    }
  }
}
figure "region members outside their box" $strays [expr {$strays == 0}]
if {$strays} {
  puts "check_floorplan_top: for example $stray_example"
}
# A tie cell beside the outer banks must stand within a few microns of every
# pin it drives.
proc tie_reach {inst} {
  set box [$inst getBBox]
  set reach 0
  foreach iterm [[[$inst findITerm L] getNet] getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    set pin [$iterm getBBox]
    set distance [expr {abs(([$pin xMin] + [$pin xMax] - [$box xMin] - [$box xMax]) / 2.0) + \
      abs(([$pin yMin] + [$pin yMax] - [$box yMin] - [$box yMax]) / 2.0)}]
    set reach [expr {max($reach, [um $distance])}]
  }
  return $reach
}
set side_ties 0
set side_tie_reach 0
set outside 0
set in_channels 0
set gap_other 0
set gap_ties 0
set gap_example ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set master_name [$master getName]
  if {[string match TAPCELL* $master_name] || [string match FILLER* $master_name] || [string match DECAP* $master_name]} {
    continue
  }
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$x >= $hub_left && $x <= $hub_right} {
    continue
  }
  if {$y < $gap_bottom || $y > $gap_top} {
    if {[string match TIE* $master_name]} {
      incr side_ties
      set side_tie_reach [expr {max($side_tie_reach, [tie_reach $inst])}]
      continue
    }
    incr outside
    foreach table {a b} pair {{0 1} {2 3}} {
      lassign $pair west east
      if {$x > [edge u_bank_$table$west 2] && $x < [edge u_bank_$table$east 0]} {
        incr in_channels
      }
    }
    continue
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set edge_cell [expr {$group ne "NULL" && [$group getName] in $edge_groups}]
  foreach pattern $edge_units {
    if {[string match $pattern $name]} {
      set edge_cell 1
    }
  }
  if {[string match TIE* $master_name]} {
    incr gap_ties
    continue
  }
  if {!$edge_cell && ![string match BUF* $master_name] && ![string match INV* $master_name] && ![string match HB* $master_name]} {
    incr gap_other
    if {$gap_example eq ""} {
      set gap_example "$name ($master_name)"
    }
  }
}
figure "cells outside hub and row gap" $outside [expr {$outside == 0}]
figure "tie cells beside outer banks" $side_ties [expr {$side_ties > 0}]
figure "farthest tie load" [format %.3f $side_tie_reach] [expr {$side_tie_reach <= 3.0}] um
figure "cells in the 8 um channels" $in_channels [expr {$in_channels == 0}]
figure "row gap tie cells" $gap_ties 1
figure "row gap logic not repeater or edge" $gap_other [expr {$gap_other == 0}]
if {$gap_other} {
  puts "check_floorplan_top: for example $gap_example"
}

# pins
proc pin_side {bterm} {
  global block die_width die_height
  set box [$bterm getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$x <= 1.0} {
    return [list west $x $y]
  } elseif {$x >= $die_width - 1.0} {
    return [list east $x $y]
  } elseif {$y >= $die_height - 1.0} {
    return [list north $x $y]
  } elseif {$y <= 1.0} {
    return [list south $x $y]
  }
  return [list inside $x $y]
}
set wrong 0
set unplaced 0
set wrong_example ""
set counts {west 0 east 0 north 0}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[llength [$bterm getBPins]] == 0} {
    incr unplaced
    continue
  }
  lassign [pin_side $bterm] side x y
  if {[string match rec_* $name]} {
    set ok [expr {$side eq "west" && $y >= $gap_bottom && $y <= $gap_top}]
    set planned_side west
  } elseif {[string match res_* $name] || [string match exp_* $name]} {
    set ok [expr {$side eq "east" && $y >= $gap_bottom && $y <= $gap_top}]
    set planned_side east
  } else {
    set ok [expr {$side eq "north" && $x >= $hub_left && $x <= $hub_right}]
    set planned_side north
  }
  if {$ok} {
    dict incr counts $planned_side
  } else {
    incr wrong
    if {$wrong_example eq ""} {
      set wrong_example [format "%s at %.3f %.3f" $name $x $y]
    }
  }
}
dict for {side count} $counts {
  figure "pins on the $side edge as planned" $count [expr {$count > 0}]
}
figure "pins off their planned edge" $wrong [expr {$wrong == 0}]
figure "pins not placed" $unplaced [expr {$unplaced == 0}]
if {$wrong} {
  puts "check_floorplan_top: for example $wrong_example"
}

# routing layers
# Signal wires and pins stay on M7 and below; M8 and M9 carry power only.
set tech [ord::get_db_tech]
set top_routing [[$tech findLayer M7] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_routing} {
        incr high_pins
      }
    }
  }
}
set high_wires 0
set routed 0
set decoder_end ""
if {[info exists ::odb::dbWireDecoder_END_DECODE]} {
  set decoder_end $::odb::dbWireDecoder_END_DECODE
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_routing} {
        incr high_wires
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  if {$decoder_end eq ""} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $decoder_end} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_routing} {
      incr high_wires
    }
  }
}
figure "routed signal nets" $routed 1
if {$routed && $decoder_end eq ""} {
  figure "routed wires readable" no 0
}
figure "signal pins above M7" $high_pins [expr {$high_pins == 0}]
figure "signal wires above M7" $high_wires [expr {$high_wires == 0}]

if {$misses} {
  puts "check_floorplan_top: FAIL, $misses figures missed"
  exit 1
}
puts "check_floorplan_top: PASS"
