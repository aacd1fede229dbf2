# bfc_top floorplan: die, banks, rows, regions, taps and the outer banks' ties

set level bfc_top
source [file dirname [info script]]/../common.tcl
set stage_dir $build_dir/top
file mkdir $stage_dir

source [file dirname [info script]]/views.tcl

foreach view $physical_views {
  read_lef $view
}
read_lef $bank_lef
read_liberty $bank_lib
read_verilog $netlist
link_design bfc_top
read_sdc $project/constraints/bfc_top.sdc

# die
# The strips along the west and east edges are a bank-width step (1.728 um)
# wider than 0.54 um, so every copy keeps its place on the site, M5 and M7
# grids. They hold the tie cells of the outer banks' die-side inputs.
set strip [expr {0.54 + 1.728}]
set die_width [expr {720.0 - 2 * 0.54 + 2 * $strip}]
set die_height 327.0
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl
set_layout_settings

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# banks
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bfc_bank"} {
    lappend banks [$inst getName]
  }
}
set expected {u_bank_a0 u_bank_a1 u_bank_a2 u_bank_a3 u_bank_b0 u_bank_b1 u_bank_b2 u_bank_b3}
if {[lsort $banks] ne $expected} {
  error "floorplan: expected banks $expected, found [lsort $banks]"
}
set bank_master [[$block findInst u_bank_a0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]

# Columns 0 and 3 stand a strip's width inside the die edges, 8 um channels
# separate them from the inner columns, and the hub takes what is left.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set channel 8.0
set column_x [list [expr {$core_left + $strip}] [expr {$core_left + $strip + $bank_width + $channel}] \
  [expr {$core_right - $strip - 2 * $bank_width - $channel}] [expr {$core_right - $strip - $bank_width}]]

# The rows of banks sit just under 12 um apart around the middle. place_macro
# moves each bank by up to 0.1 um where its pins would miss the track grid, so
# the gap asked for leaves that much room.
set row_gap 11.9
set south_y [expr {($die_height - 2 * $bank_height - $row_gap) / 2}]
set north_y [expr {$south_y + $bank_height + $row_gap}]

# Pins face the hub and cluster near the row gap.
foreach column {0 1 2 3} north {R0 R0 MY MY} south {MX MX R180 R180} {
  set x [lindex $column_x $column]
  place_macro -macro_name u_bank_a$column -location [list $x $north_y] -orientation $north
  place_macro -macro_name u_bank_b$column -location [list $x $south_y] -orientation $south
}
foreach name $expected {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %s %s at %.3f %.3f" $name [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
set hub_left [expr {[[[$block findInst u_bank_a1] getBBox] xMax] / double($dbu)}]
set hub_right [expr {[[[$block findInst u_bank_a2] getBBox] xMin] / double($dbu)}]
set gap_bottom [expr {[[[$block findInst u_bank_b0] getBBox] yMax] / double($dbu)}]
set gap_top [expr {[[[$block findInst u_bank_a0] getBBox] yMin] / double($dbu)}]
if {$gap_top - $gap_bottom > 12.0} {
  error [format "floorplan: row gap %.3f um is over 12 um" [expr {$gap_top - $gap_bottom}]]
}
puts [format "floorplan: bank %.3f x %.3f um, hub %.3f to %.3f um (%.3f wide), row gap %.3f to %.3f um (%.3f)" \
  $bank_width $bank_height $hub_left $hub_right [expr {$hub_right - $hub_left}] \
  $gap_bottom $gap_top [expr {$gap_top - $gap_bottom}]]

# rows
# Cells may stand in the hub column and in the row gap. The outer banks' tied
# pins get short rows of their own at the bank edge, in the edge strips and the
# channels, each just wide enough for a tie cell between two end caps. Every
# other row piece is removed, so the channels and strips stay empty otherwise.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
proc site_floor {value} {
  global site_width
  return [expr {int(floor($value / double($site_width))) * $site_width}]
}
proc site_ceil {value} {
  global site_width
  return [expr {int(ceil($value / double($site_width))) * $site_width}]
}
set hub_lo [site_ceil [um $hub_left]]
set hub_hi [site_floor [um $hub_right]]
set die_hi [site_floor [um $die_width]]

set tap_width [[[ord::get_db] findMaster $tap_master] getWidth]
set tie_master [[ord::get_db] findMaster [lindex $tie_low 0]]
set tie_pin [lindex $tie_low 1]
set tie_width [$tie_master getWidth]
set tie_row_width [expr {2 * $tap_width + $tie_width}]
proc tie_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
  }
  return ""
}
set tie_groups {}
foreach name {u_bank_a0 u_bank_a3 u_bank_b0 u_bank_b3} {
  set box [[$block findInst $name] getBBox]
  set west [expr {[$box xMin] < [um [expr {$die_width / 2}]]}]
  set middle [expr {[$box xMin] + [$box dx] / 2}]
  # One free site keeps the rails off the bank's edge.
  set west_end [expr {[site_floor [expr {[$box xMin] - 1}]] - $tie_row_width}]
  set east_end [expr {[site_ceil [expr {[$box xMax] + 1}]]}]
  if {$west} {
    set pieces [list west_strip $west_end west_channel $east_end]
  } else {
    set pieces [list east_channel $west_end east_strip $east_end]
  }
  foreach iterm [[$block findInst $name] getITerms] {
    if {[tie_net $iterm] eq "" || [string match scan_in* [[$iterm getMTerm] getName]]} {
      continue
    }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set index [expr {($x < $middle) ? 0 : 2}]
    set piece [lindex $pieces $index]
    set left [lindex $pieces [expr {$index + 1}]]
    set row_y [expr {($y / $row_height) * $row_height}]
    dict lappend tie_groups [list $piece $row_y $left] $iterm
  }
}
set tie_rows {}
dict for {home iterms} $tie_groups {
  lassign $home piece row_y left
  dict lappend tie_rows $row_y $piece $left
}

set rows {}
foreach row [$block getRows] {
  lappend rows [list [$row getName] [lindex [$row getOrigin] 1] [$row getOrient]]
  odb::dbRow_destroy $row
}
set kept 0
foreach entry $rows {
  lassign $entry name y orient
  if {$y >= [um $gap_bottom] && $y + $row_height <= [um $gap_top]} {
    set pieces [list $name 0 $die_hi]
  } else {
    set pieces [list $name $hub_lo $hub_hi]
  }
  if {[dict exists $tie_rows $y]} {
    foreach {piece left} [dict get $tie_rows $y] {
      lappend pieces ${name}_$piece $left [expr {$left + $tie_row_width}]
    }
  }
  foreach {row_name left right} $pieces {
    set count [expr {($right - $left) / $site_width}]
    odb::dbRow_create $block $row_name $site $left $y $orient HORIZONTAL $count $site_width
    incr kept
  }
}
puts "floorplan: $kept rows in the hub, the row gap and beside the outer banks' tied pins"

# regions
# Every cell belongs to a region: the hub column or one of the three register
# sites in the row gap. Cells that repair adds later join the region they are
# placed in, and those left in the open row gap are its repeaters.
set edge_width 24.0
set feed_width 20.0
set east_width 60.0
set feed_centre [expr {($hub_right + $die_width - $east_width) / 2}]
set sites [list \
  hub [list $hub_left 0.0 $hub_right $die_height] \
  west_edge [list 0.0 $gap_bottom $edge_width $gap_top] \
  result_feed [list [expr {$feed_centre - $feed_width / 2}] $gap_bottom [expr {$feed_centre + $feed_width / 2}] $gap_top] \
  east_edge [list [expr {$die_width - $east_width}] $gap_bottom $die_width $gap_top]]
set members {
  west_edge {u_input.*}
  result_feed {u_result_out.u_gap.*}
  east_edge {u_result_out.u_edge.* u_export_port.*}
}
set groups {}
foreach {name box} $sites {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
  dict set groups $name [odb::dbGroup_create $region $name]
}
set counts {hub 0 west_edge 0 result_feed 0 east_edge 0}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set home hub
  dict for {site patterns} $members {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set home $site
      }
    }
  }
  [dict get $groups $home] addInst $inst
  dict incr counts $home
}
dict for {name count} $counts {
  if {$count == 0} {
    error "floorplan: $name has no cells"
  }
  puts "floorplan: $name holds $count cells"
}

# taps
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x 0 -halo_width_y 0

# ties of the outer banks
# The outer banks' feedthrough inputs are tied low (their scan inputs stay on
# the synthesized ties until the chains are stitched). Each
# tie row holds one tie cell between its end caps, which drives the pins whose
# centres lie within the row's height, so every tie wire is a few microns long.
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
proc occupied {x y width} {
  global taken
  if {![dict exists $taken $y]} {
    return 0
  }
  foreach span [dict get $taken $y] {
    if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
      return 1
    }
  }
  return 0
}
set tie_count 0
set tied_pins 0
set most 0
dict for {home iterms} $tie_groups {
  lassign $home piece row_y left
  set site_x [expr {$left + $tap_width}]
  if {[occupied $site_x $row_y $tie_width]} {
    error "floorplan: the tie row of $piece at [expr {$row_y / double($dbu)}] um has no room between its end caps"
  }
  set bank [[[lindex $iterms 0] getInst] getName]
  set tie_name "tie_${bank}_${piece}_[expr {$row_y / $row_height}]"
  set tie [odb::dbInst_create $block $tie_master $tie_name]
  # A net named like its instance breaks Verilog readers, which keep one
  # namespace for both.
  set net [odb::dbNet_create $block ${tie_name}_low]
  [$tie findITerm $tie_pin] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
    incr tied_pins
  }
  $tie setOrient [dict get $row_orient $row_y]
  $tie setLocation $site_x $row_y
  $tie setPlacementStatus FIRM
  $net setDoNotTouch 1
  set most [expr {max($most, [llength $iterms])}]
  incr tie_count
}
if {$tie_count == 0} {
  error "floorplan: no tied pins found on the outer banks"
}
puts "floorplan: $tied_pins outer bank pins on $tie_count tie cells, at most $most on one"

# ties left without loads
foreach net [$block getNets] {
  set loads 0
  set tie_driven 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      set tie_driven 1
    } else {
      incr loads
    }
  }
  if {$tie_driven && $loads == 0} {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}

write_db $stage_dir/floorplan.odb
