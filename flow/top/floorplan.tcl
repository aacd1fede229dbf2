# bfc_top floorplan: die, banks, rows, regions, taps and the outer banks' ties

set level bfc_top
source [file dirname [info script]]/../common.tcl
set stage_dir $project/build/top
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
set die_width 720.0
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

# Columns 0 and 3 stand 0.54 um inside the die edges, 8 um channels separate
# them from the inner columns, and the hub takes what is left. The strips along
# the die edges carry the tie wires of the outer banks' ft_rsp_in pins, which
# face the die edge.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set strip 0.54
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
# Cells may stand only in the hub column and in the row gap. Every other row
# piece is removed, so the channels and the strips along the north and south
# edges stay empty.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set hub_lo [expr {int(ceil([um $hub_left] / double($site_width))) * $site_width}]
set hub_hi [expr {int(floor([um $hub_right] / double($site_width))) * $site_width}]
set die_hi [expr {int(floor([um $die_width] / double($site_width))) * $site_width}]
set rows {}
foreach row [$block getRows] {
  lappend rows [list [$row getName] [lindex [$row getOrigin] 1] [$row getOrient]]
  odb::dbRow_destroy $row
}
set kept 0
foreach entry $rows {
  lassign $entry name y orient
  if {$y >= [um $gap_bottom] && $y + $row_height <= [um $gap_top]} {
    set left 0
    set right $die_hi
  } else {
    set left $hub_lo
    set right $hub_hi
  }
  set count [expr {($right - $left) / $site_width}]
  odb::dbRow_create $block $name $site $left $y $orient HORIZONTAL $count $site_width
  incr kept
}
puts "floorplan: $kept rows in the hub and the row gap"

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
# The outer banks' feedthrough inputs (and their scan inputs) are tied low.
# Every run of up to 96 such pins along one bank edge gets one tie cell in the
# row gap under the channel or the edge strip, whose wire climbs beside the
# pins, in place of one tie cell for every pin.
set tie_master [[ord::get_db] findMaster [lindex $tie_low 0]]
set tie_pin [lindex $tie_low 1]
set tie_run 96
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
set row_orient {}
set gap_row_ys {}
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  dict set row_orient $y [$row getOrient]
  if {$y >= [um $gap_bottom] && $y + $row_height <= [um $gap_top]} {
    lappend gap_row_ys $y
  }
}
set gap_row_ys [lsort -integer -unique $gap_row_ys]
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
foreach name {u_bank_a0 u_bank_a3 u_bank_b0 u_bank_b3} {
  set bank [$block findInst $name]
  set box [$bank getBBox]
  set bank_left [expr {[$box xMin] / double($dbu)}]
  set bank_right [expr {[$box xMax] / double($dbu)}]
  set north [expr {[$box yMin] / double($dbu) > $gap_top - 1.0}]
  set sides {die {} channel {}}
  foreach iterm [$bank getITerms] {
    if {[tie_net $iterm] eq ""} {
      continue
    }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    set side [expr {min($x - $core_left, $core_right - $x) < $strip + 1.0 ? "die" : "channel"}]
    dict lappend sides $side [list $y $iterm]
  }
  dict for {side pins} $sides {
    # nearest pins first, so the first tie takes the shortest wire
    if {$north} {
      set pins [lsort -real -index 0 $pins]
    } else {
      set pins [lsort -real -index 0 -decreasing $pins]
    }
    # Ties stand just inside the end cap at the die edge, or 0.54 um into the
    # channel, and step away from the die edge past a tap.
    set tie_width [expr {[$tie_master getWidth] / double($dbu)}]
    set west [expr {$bank_left < $die_width / 2}]
    set step [expr {$west ? $site_width : -$site_width}]
    if {$side eq "die"} {
      set tie_x [expr {$west ? $core_left + 0.108 : $core_right - 0.108 - $tie_width}]
    } else {
      set tie_x [expr {$west ? $bank_right + 0.54 : $bank_left - 0.54 - $tie_width}]
    }
    set runs [expr {([llength $pins] + $tie_run - 1) / $tie_run}]
    for {set run 0} {$run < $runs} {incr run} {
      set tie_name "tie_${name}_${side}_$run"
      set tie [odb::dbInst_create $block $tie_master $tie_name]
      # A net named like its instance breaks Verilog readers, which keep one
      # namespace for both.
      set net [odb::dbNet_create $block ${tie_name}_low]
      [$tie findITerm $tie_pin] connect $net
      foreach entry [lrange $pins [expr {$run * $tie_run}] [expr {($run + 1) * $tie_run - 1}]] {
        set iterm [lindex $entry 1]
        $iterm disconnect
        $iterm connect $net
        incr tied_pins
      }
      set row_y [lindex $gap_row_ys [expr {$north ? "end-$run" : $run}]]
      set site_x [expr {int(round([um $tie_x] / double($site_width))) * $site_width}]
      while {[occupied $site_x $row_y [$tie_master getWidth]]} {
        incr site_x $step
      }
      $tie setOrient [dict get $row_orient $row_y]
      $tie setLocation $site_x $row_y
      $tie setPlacementStatus FIRM
      $net setDoNotTouch 1
      incr tie_count
    }
  }
}
if {$tie_count == 0} {
  error "floorplan: no tied pins found on the outer banks"
}
puts "floorplan: $tied_pins outer bank pins on $tie_count tie cells"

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
