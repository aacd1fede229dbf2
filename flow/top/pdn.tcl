# bfc_top power grid: rails, M7 onto the banks' M6 straps, M8 and M9 mesh

set level bfc_top
source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/views.tcl
source [file dirname [info script]]/grid.tcl
set stage_dir $build_dir/top

read_liberty $bank_lib
open_stage $stage_dir/pins.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails join M7 through stacked vias, with no M5 or M6 straps: those layers
# carry the pins of the inner banks at the hub edges and the wires along the
# row gap.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
# The tie rows in the edge strips and channels are joined to the row gap's
# rails by one pair of M3 straps each, which leaves M4 to the banks' pins.
foreach piece {west_strip west_channel east_channel east_strip} {
  set rows [lmap row [$block getRows] {expr {[string match *_$piece [$row getName]] ? $row : [continue]}}]
  if {![llength $rows]} {
    error "pdn: no tie rows in $piece"
  }
  set box [[lindex $rows 0] getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  add_pdn_stripe -grid top -layer M3 -width 0.018 -spacing 0.054 -pitch 20.0 \
    -offset [expr {$centre - 0.045}] -number_of_straps 1
}
# Over the hub's edges the M7 via stacks would block the M4 tracks into the
# inner banks' pins, so the straps keep their place against the banks.
add_pdn_stripe -grid top -layer M7 -width $m7_strap(width) -pitch $m7_strap(pitch) -offset $m7_strap(offset)
add_pdn_stripe -grid top -layer M8 -width 1.6 -pitch 12.5 -offset 6.25
add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch 12.5 -offset 6.25
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M3}
# Under the 0.544 um core M7 straps the stacked vias would get V6 arrays with
# cuts 34 nm apart against the 45 nm that the rules ask (53,133 markers in
# t24's GDS), so those cuts are spread as over the banks.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
# The default via arrays from M8 to M9 break the GDS wire rules; 0.114 um cuts pass.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# banks
# A bank's supply pins are its M6 straps. The default V6 arrays stand 34 nm
# apart against the 45 nm that the rules ask, so the cuts are spread.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells bfc_bank -grid_over_boundary
# Over the banks the grid has its own M7 straps, twice as dense as the core's
# and wider, because the drop analysis draws each bank's current from the
# middle of its M6 straps and the first M7 strap was up to 5.4 um away.
add_pdn_stripe -grid bank -layer M7 -width 0.416 -pitch 5.4 -offset 1.35
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid bank -layers {M7 M8}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# bump sites
# Each net's bumps stand on a 25 x 50 um grid, on every other M9 strap of the
# net and at its crossings with M8 straps of the same net, for the static drop
# analysis.
set bump_pitch 50.0
set bump_column_pitch 25.0
set bumps [open $stage_dir/bumps.toml w]
puts $bumps "# bfc_top bump sites, the static drop analysis's feed points"
puts $bumps "# Written by flow/top/pdn.tcl (make pdn-top), which fails while the committed"
puts $bumps "# copy in signoff/ differs."
puts $bumps "\[power\]"
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set strap_x {}
  set strap_y {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M9"} {
        lappend strap_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      } elseif {$layer eq "M8"} {
        lappend strap_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      }
    }
  }
  set strap_x [lsort -real -unique $strap_x]
  set strap_y [lsort -real -unique $strap_y]
  set columns {}
  set last_x -1e9
  foreach x $strap_x {
    if {$x - $last_x >= $bump_column_pitch - 1e-3} {
      lappend columns $x
      set last_x $x
    }
  }
  set points {}
  set last_y -1e9
  foreach y $strap_y {
    if {$y - $last_y < $bump_pitch - 1e-3} {
      continue
    }
    set last_y $y
    foreach x $columns {
      lappend points [format {["M9", %.3f, %.3f]} $x $y]
    }
  }
  puts $bumps "sources.$net_name = \[[join $points {, }]\]"
  puts "pdn: $net_name has [llength $strap_x] M9 straps, [llength $strap_y] M8 straps and [llength $points] bump sites"
}
close $bumps

write_db $stage_dir/pdn.odb
