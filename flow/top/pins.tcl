# bfc_top pins: records west, results and export east, control north at the hub

set level bfc_top
source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/grid.tcl
set stage_dir $build_dir/top

read_liberty $bank_lib
open_stage $stage_dir/scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Edges follow the banks: the row gap lies between the rows and the hub between
# the inner columns.
proc bank_edge {name side} {
  global block dbu
  set box [[$block findInst $name] getBBox]
  return [expr {[$box $side] / double($dbu)}]
}
set gap_bottom [bank_edge u_bank_b0 yMax]
set gap_top [bank_edge u_bank_a0 yMin]
set hub_left [bank_edge u_bank_a1 xMax]
set hub_right [bank_edge u_bank_a2 xMin]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}
set west [port_names {rec_*}]
set east [port_names {res_* exp_*}]
set north [port_names {clk ring_clk rst_n ring_rst_n scan_en scan_in* scan_out* ring_in_* ring_out_*}]
set all_ports [port_names {*}]
if {[llength $all_ports] != [llength $west] + [llength $east] + [llength $north]} {
  error "pins: [llength $all_ports] ports, but the plan places [expr {[llength $west] + [llength $east] + [llength $north]}]"
}

# Pins go on every track of M4 and M6 along the row gap, which is what the
# east side's 323 pins need. The count is checked before placing.
set horizontal {M4 M6}
set vertical {M5}
proc track_count {layers length} {
  set tech [ord::get_db_tech]
  set count 0
  foreach name $layers {
    set pitch [expr {[[$tech findLayer $name] getPitch] / double([$tech getDbUnitsPerMicron])}]
    incr count [expr {int(floor($length / $pitch))}]
  }
  return $count
}
set gap_tracks [track_count $horizontal [expr {$gap_top - $gap_bottom}]]
set hub_tracks [track_count $vertical [expr {$hub_right - $hub_left}]]
foreach {side names tracks} [list west $west $gap_tracks east $east $gap_tracks north $north $hub_tracks] {
  puts [format "pins: %s edge %d pins on %d tracks (%.0f%%)" $side [llength $names] $tracks \
    [expr {100.0 * [llength $names] / $tracks}]]
  if {[llength $names] > $tracks} {
    error "pins: the $side edge has room for $tracks pins, not [llength $names]"
  }
}

# North pins keep off the M7 straps, whose via stacks reach down to the rails
# of the top row at the die edge and would short M5 pins under them.
set excluded {}
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set half_width [expr {$m7_strap(width) / 2 + 0.1}]
for {set x $m7_strap(offset)} {$x < $die_width} {set x [expr {$x + $m7_strap(pitch) / 2}]} {
  if {$x + $half_width > $hub_left && $x - $half_width < $hub_right} {
    lappend excluded -exclude [format "top:%.3f-%.3f" [expr {$x - $half_width}] [expr {$x + $half_width}]]
  }
}

# One chip floorplan serves both grades and every release since 1.1, so each
# grade draws the shapes of flow/top/pin_plan.tsv as they are. The pin placer
# follows the netlist and would move pins with any change to it (542 of the
# 575 at the 1.45 GHz grade, 1.45 GHz grade: closure runs, g-t10). make
# pin-plan sets PIN_PLAN_PLACE to place them afresh at the 1.35 GHz grade.
if {[grade_setting top_pins_from_plan] && ![info exists ::env(PIN_PLAN_PLACE)]} {
  set plan [open $project/flow/top/pin_plan.tsv]
  set drawn 0
  set named {}
  while {[gets $plan line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    lassign [split $line \t] name layer x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pins: the plan's pin $name is no port of the netlist"
    }
    if {[llength [$bterm getBPins]]} {
      error "pins: the plan draws $name twice"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus PLACED
    dict set named $name 1
    incr drawn
  }
  close $plan
  foreach name $all_ports {
    if {![dict exists $named $name]} {
      error "pins: the plan has no pin for $name"
    }
  }
  puts "pins: $drawn pins drawn from flow/top/pin_plan.tsv"
} else {
  set_io_pin_constraint -pin_names $west -region [format "left:%.3f-%.3f" $gap_bottom $gap_top]
  set_io_pin_constraint -pin_names $east -region [format "right:%.3f-%.3f" $gap_bottom $gap_top]
  set_io_pin_constraint -pin_names $north -region [format "top:%.3f-%.3f" $hub_left $hub_right]
  place_pins -hor_layers $horizontal -ver_layers $vertical -min_distance 1 -min_distance_in_tracks {*}$excluded
}

# The pins as placed, in the plan's form: make pins-top compares them with
# flow/top/pin_plan.tsv at every grade, and make pin-plan copies the
# 1.35 GHz grade's into it.
set rows {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend rows [join [list [$bterm getName] [[$box getTechLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
    }
  }
}
set placed [open $stage_dir/pin_plan.tsv w]
puts $placed "# bfc_top pin plan: port, layer and pin shape in database units (1 nm), one chip"
puts $placed "# floorplan for both grades. Written by flow/top/pins.tcl at the 1.35 GHz grade,"
puts $placed "# where the pin placer places them, and copied here by make pin-plan; make"
puts $placed "# pins-top fails while a grade's pins differ from it."
puts $placed [join [lsort $rows] \n]
close $placed

write_db $stage_dir/pins.odb
