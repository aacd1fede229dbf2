# bfc_bank floorplan: die, macros, taps and the hold reserve

set level bfc_bank
source [file dirname [info script]]/../common.tcl
set stage_dir $build_dir/bank

foreach view $physical_views {
  read_lef $view
}
read_verilog $build_dir/synth/bfc_bank/bfc_bank.v
link_design bfc_bank
read_sdc $project/constraints/bfc_bank.sdc

# die and core
# The width is a multiple of 1.728 um (site and M5/M7 pitches) and the height of
# 8.64 um (rows and M4/M6 pitches), so every placement at the top stays on track.
set die_width 160.704
set die_height 155.52
set core_left 0.216
set core_bottom 1.08
set core_right [expr {$die_width - 0.216}]
set core_top 153.36
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
set_layout_settings

# macros
# Each way group is a key macro (MY) and a counter macro (R0) with their pin edges
# facing one column. The four groups stand back to back along the north edge.
# The macro bottom sits on a row edge that is also on the M4 grid (69.12 um), so
# the SRAM pins are on track and no partial row is left under the macros.
# The SRAM's M4 obstruction is wide metal, which needs 0.072 um to the next macro,
# so each counter macro sits one site west of the group's east end (0.074 um gap).
set block [ord::get_db_block]
set keys {}
set counters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {(\d+)\D*$} [regsub -all {u_macro} $name {}] -> way] && ![regexp {(\d+)} $name -> way]} {
    error "floorplan: no way number in macro $name"
  }
  if {[regexp -nocase {key} $name]} {
    lappend keys [list $way $name]
  } elseif {[regexp -nocase {count} $name]} {
    lappend counters [list $way $name]
  } else {
    error "floorplan: macro $name is neither a key nor a counter macro"
  }
}
if {[llength $keys] != 4 || [llength $counters] != 4} {
  error "floorplan: expected 4 key and 4 counter macros, found [llength $keys] and [llength $counters]"
}
set keys [lsort -integer -index 0 $keys]
set counters [lsort -integer -index 0 $counters]

set macro_width 16.72
set macro_height 84.0
set macro_bottom 69.12
set group_width [expr {($core_right - $core_left) / 4}]
set site_width 0.054
for {set group 0} {$group < 4} {incr group} {
  set group_left [expr {$core_left + $group * $group_width}]
  set counter_offset [expr {(floor(($group_width - $macro_width) / $site_width) - 1) * $site_width}]
  place_macro -macro_name [lindex $keys $group 1] -exact -orientation MY \
    -location [list $group_left $macro_bottom]
  place_macro -macro_name [lindex $counters $group 1] -exact -orientation R0 \
    -location [list [expr {$group_left + $counter_offset}] $macro_bottom]
}
set column_width [expr {(floor(($group_width - $macro_width) / $site_width) - 1) * $site_width - $macro_width}]
puts [format "floorplan: group width %.3f um, column %.3f um" $group_width $column_width]

# taps
# Rows stop 1.08 um short of the macros' bottom edges and one site short of their
# sides. The followpin rails end with the rows, and a rail that touched the SRAM's
# M1 and M2 obstruction was a short at every row of the column. The site also keeps
# the rails' line ends out of the keep-out at the key macros' lower corners.
# Every row piece, the short ones in the columns too, begins and ends with a tap.
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $site_width -halo_width_y 1.08

# hold reserve
# Soft strips of 1.08 um along the SRAM pin edges keep the placer's logic out and
# leave the room to hold repair, about five buffers for each SRAM input. They come
# after the taps, which would else cut the rows under them.
set dbu [$block getDbUnitsPerMicron]
set reserve 1.08
for {set group 0} {$group < 4} {incr group} {
  set column_left [expr {$core_left + $group * $group_width + $macro_width}]
  set column_right [expr {$column_left + $column_width}]
  foreach {left right} [list $column_left [expr {$column_left + $reserve}] [expr {$column_right - $reserve}] $column_right] {
    set strip [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($macro_bottom * $dbu)}] \
      [expr {round($right * $dbu)}] [expr {round($core_top * $dbu)}]]
    $strip setSoft
  }
}

write_db $stage_dir/floorplan.odb
