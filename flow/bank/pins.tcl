# bfc_bank pins, placed after the grid so that M6 pins keep off the M6 straps

set level bfc_bank
source [file dirname [info script]]/../common.tcl
set stage_dir $project/build/bank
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

# M6 strap bands, widened by one track on each side
set bands {}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
        lappend bands [list [expr {double([$box yMin]) / $dbu - 0.064}] [expr {double([$box yMax]) / $dbu + 0.064}]]
      }
    }
  }
}
if {![llength $bands]} {
  error "pins: no M6 straps found"
}

# slots on every second track of M4 and M6, from 2 um up
set slots {}
for {set track 42} {0.012 + 0.048 * $track < 90} {incr track 2} {
  lappend slots [list [expr {0.012 + 0.048 * $track}] M4]
}
for {set track 32} {0.016 + 0.064 * $track < 90} {incr track 2} {
  set y [expr {0.016 + 0.064 * $track}]
  set clear 1
  foreach band $bands {
    if {$y + 0.016 > [lindex $band 0] && $y - 0.016 < [lindex $band 1]} {
      set clear 0
      break
    }
  }
  if {$clear} {
    lappend slots [list $y M6]
  }
}
set slots [lsort -real -index 0 $slots]

# Each link bit takes two neighbouring slots on the east edge, the bank's own pin
# and the feedthrough's hub-side pin. The feedthrough's outer pin on the west edge
# repeats the own pin's height and layer, so it faces the same pin of the outer
# bank across the channel, and the crossing runs straight. Clock, reset and scan
# pins follow the links on the east edge.
set slot 0
foreach own $own_pins hub $hub_through_pins outer $outer_through_pins {
  lassign [lindex $slots $slot] y layer
  place_pin -pin_name $own -layer $layer -location [list $die_width $y] -force_to_die_boundary
  place_pin -pin_name $outer -layer $layer -location [list 0 $y] -force_to_die_boundary
  lassign [lindex $slots [expr {$slot + 1}]] y layer
  place_pin -pin_name $hub -layer $layer -location [list $die_width $y] -force_to_die_boundary
  incr slot 2
}
incr slot 4
foreach pin $control_pins {
  lassign [lindex $slots $slot] y layer
  place_pin -pin_name $pin -layer $layer -location [list $die_width $y] -force_to_die_boundary
  incr slot
}

set highest 0
foreach pin $planned {
  foreach bpin [[$block findBTerm $pin] getBPins] {
    set highest [expr {max($highest, [[$bpin getBBox] yMax])}]
  }
}
puts [format "pins: %d east, %d west, highest %.3f um above the south edge" \
  [expr {[llength $own_pins] + [llength $hub_through_pins] + [llength $control_pins]}] \
  [llength $outer_through_pins] [expr {double($highest) / $dbu}]]

write_db $stage_dir/pins.odb
