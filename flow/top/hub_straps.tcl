# bfc_top M3 straps along the hub edges (1.45 GHz grade), sourced by the ECO
#
# The hub's rows end at the inner banks, 6 to 7 um short of the first M7 strap
# of either net, since the M7 straps keep their place against the banks and
# their via stacks would block the M4 tracks into the inner banks' pins. At
# the 1.45 GHz grade the rails' ends under the clock's leaf buffers dropped
# 14.1 mV on VSS (2.0071% against the top's 2% share) in make signoff
# GRADE=1450 on 30bcc72, while the rest of both hub edges stayed under 8 mV.
# One pair of M3 straps along each hub edge ties the rails' ends together, so
# that a heavy cell's current spreads over its neighbours' rails (runs: the
# 1.45 GHz grade's closure, runs g-t8 and g-t9).
#
# Drawn with the power grid at the pdn stage, the straps changed placement
# and the tree, and the top ended 19.5 ps short of setup at SS on the slot
# gates' enables (g-t8). They are therefore drawn on the routed database,
# ahead of the ECO's detailed routing, which clears the signal wires from
# under them (g-t9: +10.8 ps of setup at SS and +4.1 ps of hold at FF).
#
# Each pair stands over the end cap cells (0.108 um wide) at the hub rows'
# ends, where no cell has a signal pin: drawn over the first logic sites, the
# straps left 387 cells with blocked pins (DPL-0010 in the ECO's placement
# check). The row gap's rows run the die's width with cells at the hub's
# edges, so the straps stop at the last hub rail on either side of it. As
# pdngen draws the tie rows' pairs, each strap is 0.018 um wide, 0.072 um
# from its partner, with one M2 to M3 via of the tie rows' straps at each
# rail of its net.

proc hub_edge_straps {block} {
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set m3 [$tech findLayer M3]
  set hub_left [[[$block findInst u_bank_a1] getBBox] xMax]
  set hub_right [[[$block findInst u_bank_a2] getBBox] xMin]
  # the hub rows' ends, where the end cap cells stand
  # and the spans of hub rows above and below the row gap, whose rows run
  # the die's width with cells at the hub's edges
  set row_start {}
  set row_end {}
  set row_spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $hub_left && [$box xMax] <= $hub_right} {
      lappend row_start [$box xMin]
      lappend row_end [$box xMax]
      lappend row_spans [list [$box yMin] [$box yMax]]
    }
  }
  set spans {}
  foreach span [lsort -integer -index 0 $row_spans] {
    lassign $span y0 y1
    if {[llength $spans] && [lindex $spans end 1] == $y0} {
      lset spans end 1 $y1
    } else {
      lappend spans $span
    }
  }
  set die [$block getDieArea]
  if {[llength $row_start] < 100 || [llength [lsort -unique $row_start]] != 1 || [llength [lsort -unique $row_end]] != 1} {
    error "hub straps: the hub's [llength $row_start] rows do not share their ends"
  }
  set cap [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_L] getWidth]
  set half [expr {round(0.009 * $dbu)}]
  set drawn 0
  foreach centre [list [expr {[lindex $row_start 0] + $cap / 2}] [expr {[lindex $row_end 0] - $cap / 2}]] {
    foreach {net_name shift} {VSS -0.036 VDD 0.036} {
      set net [$block findNet $net_name]
      set x [expr {$centre + round($shift * $dbu)}]
      # the grid's M2 to M3 via of this net, and its M2 rails across x
      set via ""
      set rails {}
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} {
            # the single-cut via of the tie rows' straps, whose M3 enclosure
            # is the strap's width (the stacks' arrays are wider)
            set tech_via [$box getTechVia]
            if {$via eq "" && $tech_via ne "NULL" && $tech_via ne "" &&
                [[$tech_via getBottomLayer] getName] eq "M2" && [[$tech_via getTopLayer] getName] eq "M3"} {
              foreach via_box [$tech_via getBoxes] {
                if {[[$via_box getTechLayer] getName] eq "M3" && [$via_box xMax] - [$via_box xMin] == 2 * $half} {
                  set via $tech_via
                }
              }
            }
            continue
          }
          if {[[$box getTechLayer] getName] eq "M2" && [$box xMin] <= $x - $half && [$box xMax] >= $x + $half} {
            lappend rails [list [$box yMin] [$box yMax]]
          }
        }
      }
      set rails [lsort -integer -index 0 $rails]
      if {$via eq ""} {
        error "hub straps: no M2 to M3 via of the strap's width in the grid of $net_name"
      }
      if {[llength $rails] < 100} {
        error "hub straps: only [llength $rails] $net_name rails cross x [expr {$x / double($dbu)}] um"
      }
      # A strap of each span joins the rails inside it, and those on the
      # die's edge; a rail shared with a row of the row gap is left out, so
      # that no strap reaches over that row's cells.
      set swire [odb::dbSWire_create $net ROUTED]
      foreach span $spans {
        lassign $span lo hi
        set joined {}
        foreach rail $rails {
          set y [expr {([lindex $rail 0] + [lindex $rail 1]) / 2}]
          if {($y > $lo || $y == [$die yMin]) && ($y < $hi || $y == [$die yMax]) && $y >= $lo && $y <= $hi} {
            lappend joined $rail
          }
        }
        if {[llength $joined] < 2} {
          error "hub straps: [llength $joined] $net_name rails in the hub rows from [expr {$lo / double($dbu)}] um"
        }
        set bottom [lindex $joined 0 0]
        set top [lindex $joined end 1]
        odb::dbSBox_create $swire $m3 [expr {$x - $half}] $bottom [expr {$x + $half}] $top STRIPE
        foreach rail $joined {
          lassign $rail y0 y1
          odb::dbSBox_create $swire $via $x [expr {($y0 + $y1) / 2}] STRIPE
        }
        puts [format "hub straps: %s M3 at %.3f um from %.3f to %.3f um, %d vias" $net_name \
          [expr {$x / double($dbu)}] [expr {$bottom / double($dbu)}] [expr {$top / double($dbu)}] [llength $joined]]
        incr drawn
      }
    }
  }
  return $drawn
}

# bfc_top M3 straps across the row gap's west end (1.45 GHz grade)
#
# The row gap's rows run the die's width between the two tables' banks. At
# the west end they hold the record input's registers behind the west edge's
# pins, with their hold buffers and clock leaf buffers, and the core's M7
# straps feed their rails only every 10.8 um a net. In make signoff
# GRADE=1450 on ccf3092 the VSS rail at y 162.54 um dropped 15.6 mV between
# the straps at x 4.428 and 15.228 um (2.2226% against the top's 2% share),
# under clkbuf_leaf_70_clk and a row of hold buffers, while the rails beside
# it stayed at 11 to 12.5 mV. One pair of M3 straps across the row gap at x
# 8.262 (VSS) and 8.334 um (VDD) ties the gap's rails of each net together
# there, as the tie rows' pairs do at the west strip. The drop analysis of
# sign-off's own scripts, with that run's instance powers, read 12.6 mV on
# its layout with the VSS strap added, and 12.4 mV on VSS and 12.2 mV on VDD
# (1.78% and 1.75%) on the layout that the ECO then drew with the pair (run
# g-t18). Each strap is 0.018 um wide with one M2 to M3 via of the tie
# rows' straps at each rail of its net in the gap. The cells whose pins
# the straps would block (16, DPL-0010) are moved by the ECO's legalizer.

proc row_gap_straps {block centre_um} {
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set m3 [$tech findLayer M3]
  set die [$block getDieArea]
  # the row gap's rows: those that run the die's width
  set lo {}
  set hi {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= [$die xMin] + 1 && [$box xMax] >= [$die xMax] - 1000} {
      lappend lo [$box yMin]
      lappend hi [$box yMax]
    }
  }
  if {[llength $lo] < 10} {
    error "row gap straps: only [llength $lo] rows run the die's width"
  }
  set gap_lo [tcl::mathfunc::min {*}$lo]
  set gap_hi [tcl::mathfunc::max {*}$hi]
  set half [expr {round(0.009 * $dbu)}]
  set centre [expr {round($centre_um * $dbu)}]
  set footprint {}
  foreach {net_name shift} {VSS -0.036 VDD 0.036} {
    set net [$block findNet $net_name]
    set x [expr {$centre + round($shift * $dbu)}]
    set via ""
    set rails {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set tech_via [$box getTechVia]
          if {$via eq "" && $tech_via ne "NULL" && $tech_via ne "" &&
              [[$tech_via getBottomLayer] getName] eq "M2" && [[$tech_via getTopLayer] getName] eq "M3"} {
            foreach via_box [$tech_via getBoxes] {
              if {[[$via_box getTechLayer] getName] eq "M3" && [$via_box xMax] - [$via_box xMin] == 2 * $half} {
                set via $tech_via
              }
            }
          }
          continue
        }
        if {[[$box getTechLayer] getName] eq "M2" && [$box xMin] <= $x - $half && [$box xMax] >= $x + $half} {
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          if {$y >= $gap_lo && $y <= $gap_hi} {
            lappend rails $y
          }
        }
      }
    }
    set rails [lsort -integer -unique $rails]
    if {$via eq ""} {
      error "row gap straps: no M2 to M3 via of the strap's width in the grid of $net_name"
    }
    if {[llength $rails] < 10} {
      error "row gap straps: only [llength $rails] $net_name rails of the row gap cross x [expr {$x / double($dbu)}] um"
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set bottom [expr {[lindex $rails 0] - $half}]
    set top [expr {[lindex $rails end] + $half}]
    odb::dbSBox_create $swire $m3 [expr {$x - $half}] $bottom [expr {$x + $half}] $top STRIPE
    foreach y $rails {
      odb::dbSBox_create $swire $via $x $y STRIPE
    }
    puts [format "row gap straps: %s M3 at %.3f um from %.3f to %.3f um, %d vias" $net_name \
      [expr {$x / double($dbu)}] [expr {$bottom / double($dbu)}] [expr {$top / double($dbu)}] [llength $rails]]
    lappend footprint [expr {$x - $half}] [expr {$x + $half}]
  }
  return [list [tcl::mathfunc::min {*}$footprint] $gap_lo [tcl::mathfunc::max {*}$footprint] $gap_hi]
}
