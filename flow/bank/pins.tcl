# bfc_bank pins: links on M4 at the east edge near the south end, outer feedthrough pins west

set level bfc_bank
source [file dirname [info script]]/../common.tcl
set stage_dir $build_dir/bank
open_stage $stage_dir/pdn.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]

# port lists, bit by bit in the order of the feedthrough buses
proc bus_bits {port width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$port\[$bit\]"
  }
  return $bits
}
set request_pins [concat req_valid [bus_bits req_op 2] [bus_bits req_bucket 8] [bus_bits req_way 2] \
  req_grant [bus_bits req_entry 256] [bus_bits req_limit 24]]
set response_pins [concat rsp_valid [bus_bits rsp_status 4] [bus_bits rsp_way 2] [bus_bits rsp_mask 4] \
  [bus_bits rsp_entry 256]]
set own_pins [concat $request_pins $response_pins]
set hub_through_pins [concat [bus_bits ft_req_in 294] [bus_bits ft_rsp_out 267]]
set outer_through_pins [concat [bus_bits ft_req_out 294] [bus_bits ft_rsp_in 267]]
set control_pins [list scan_in\[0\] scan_en rst_n clk scan_out\[0\] scan_in\[1\] scan_out\[1\]]

set planned [concat $own_pins $hub_through_pins $outer_through_pins $control_pins]
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {[llength $planned] != $signal_ports || [llength [lsort -unique $planned]] != $signal_ports} {
  error "pins: [llength $planned] pins planned for $signal_ports signal ports"
}
foreach pin $planned {
  if {[$block findBTerm $pin] eq "NULL"} {
    error "pins: no port $pin"
  }
}

# slots on every M4 track from 2 um up
# All signal pins are on M4, because a copy mirrored top to bottom can have
# only one horizontal layer on the top's tracks. Every track is used, so the
# east edge ends below the band's top at the macro keep-out.
set track_offset 0.012
set track_pitch 0.048
set first_track 42
set band_top 68.04
set slot_count [expr {2 * [llength $own_pins] + 2 + [llength $control_pins]}]
set last_y [expr {$track_offset + $track_pitch * ($first_track + $slot_count - 1)}]
if {$last_y + $track_pitch > $band_top} {
  error [format "pins: %d slots reach %.3f um, above the band top at %.3f um" $slot_count $last_y $band_top]
}
proc slot_y {slot} {
  global track_offset track_pitch first_track
  return [expr {$track_offset + $track_pitch * ($first_track + $slot)}]
}

# Each link bit takes two neighbouring tracks on the east edge, the bank's own
# pin and the feedthrough's hub-side pin. The feedthrough's outer pin on the
# west edge repeats the own pin's height, so it faces the same pin of the outer
# bank across the channel and the crossing runs straight. Clock, reset and scan
# pins follow the links on the east edge after two free tracks.
set slot 0
foreach own $own_pins hub $hub_through_pins outer $outer_through_pins {
  set y [slot_y $slot]
  place_pin -pin_name $own -layer M4 -location [list $die_width $y] -force_to_die_boundary
  place_pin -pin_name $outer -layer M4 -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name $hub -layer M4 -location [list $die_width [slot_y [expr {$slot + 1}]]] -force_to_die_boundary
  incr slot 2
}
incr slot 2
foreach pin $control_pins {
  place_pin -pin_name $pin -layer M4 -location [list $die_width [slot_y $slot]] -force_to_die_boundary
  incr slot
}

# read back: one layer, on track, highest pin
set highest 0
set off_plan 0
foreach pin $planned {
  foreach bpin [[$block findBTerm $pin] getBPins] {
    foreach box [$bpin getBoxes] {
      set centre [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set track [expr {($centre - $track_offset) / $track_pitch}]
      if {[[$box getTechLayer] getName] ne "M4" || abs($track - round($track)) > 1e-3} {
        incr off_plan
      }
      set highest [expr {max($highest, [$box yMax])}]
    }
  }
}
if {$off_plan} {
  error "pins: $off_plan pin shapes off the M4 tracks"
}
puts [format "pins: %d east, %d west, all on M4 tracks, highest %.3f um above the south edge" \
  [expr {[llength $own_pins] + [llength $hub_through_pins] + [llength $control_pins]}] \
  [llength $outer_through_pins] [expr {double($highest) / $dbu}]]

write_db $stage_dir/pins.odb
