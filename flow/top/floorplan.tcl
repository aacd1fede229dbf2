# bfc_top floorplan: die, banks, rows, regions and keep-outs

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

# Columns 0 and 3 sit on the west and east edges of the core, 8 um channels
# separate them from the inner columns, and the hub takes what is left.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set channel 8.0
set column_x [list $core_left [expr {$core_left + $bank_width + $channel}] \
  [expr {$core_right - 2 * $bank_width - $channel}] [expr {$core_right - $bank_width}]]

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
# The three register sites in the row gap are regions of their own. The hub is
# no region: the placer closes a region to every cell outside its group, and
# the hub must take the buffers of repair and of the clock tree. Its cells are
# held to the column by the rows and by the blockages below.
set edge_width 24.0
set feed_width 20.0
set east_width 60.0
set feed_centre [expr {($hub_right + $die_width - $east_width) / 2}]
set sites [list \
  west_edge [list 0.0 $gap_bottom $edge_width $gap_top] \
  result_feed [list [expr {$feed_centre - $feed_width / 2}] $gap_bottom [expr {$feed_centre + $feed_width / 2}] $gap_top] \
  east_edge [list [expr {$die_width - $east_width}] $gap_bottom $die_width $gap_top]]
set members {
  west_edge {u_input.*}
  result_feed {u_result_out.u_feed.*}
  east_edge {u_result_out.u_output.* u_export_port.*}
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
  if {$home ne "hub"} {
    [dict get $groups $home] addInst $inst
  }
  dict incr counts $home
}
dict for {name count} $counts {
  if {$count == 0} {
    error "floorplan: $name has no cells"
  }
  puts "floorplan: $name holds $count cells"
}

# keep-outs
# The row gap outside the hub and the register sites takes repeaters only. Its
# blockages are hard through global placement, which would spread hub logic
# into the gap, and placement makes them soft before repair.
set open_spans [list \
  [list $edge_width $hub_left] \
  [list $hub_right [expr {$feed_centre - $feed_width / 2}]] \
  [list [expr {$feed_centre + $feed_width / 2}] [expr {$die_width - $east_width}]]]
foreach span $open_spans {
  lassign $span x0 x1
  odb::dbBlockage_create $block [um $x0] [um $gap_bottom] [um $x1] [um $gap_top]
}

# taps
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x 0 -halo_width_y 0

write_db $stage_dir/floorplan.odb
