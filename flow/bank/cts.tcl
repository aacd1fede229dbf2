# bfc_bank clock tree, timing repair at both corners and legalization

set level bfc_bank
source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/corners.tcl
set stage_dir $build_dir/bank
open_stage $stage_dir/stitch.odb
set corners {SS FF}
load_corners $corners
free_scan_enable

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on a tree of their own, clocked well before
# the registers beside them. Their clock pins are taken off now and hung on the
# register tree below.
set macro_clocks [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "cts: macro [$inst getName] has no clock net"
  }
  dict lappend macro_clocks [[$pin getNet] getName] $pin
  $pin disconnect
}
puts "cts: [llength [dict values $macro_clocks]] SRAM clock nets, pins taken off"

# tree
set tree_buffer BUFx12_ASAP7_75t_L
set tree_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)/bank_cts.tcl
}
set_cts_config -apply_ndr half
clock_tree_synthesis -root_buf $tree_buffer -buf_list $tree_buffer {*}$tree_options

# SRAM clock pins onto the register tree
# The clock pins sit at the north end of the macros, 40 to 80 um from the nearest
# leaf buffer. Hung on a leaf's branch, their wire slowed that branch's registers
# by up to 70 ps. The two macros of a way face each other across their column,
# so each pair gets a buffer at the column's north end, and the four share one
# trunk buffer along the north edge, fed from the root net of the register tree.
# Two buffers below the root come close to the registers' own depth.
proc root_net {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}
proc add_clock_buffer {name x y input} {
  global block tree_buffer
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tree_buffer] $name]
  set master [$buffer getMaster]
  $buffer setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  return $output
}
set pair_count 0
dict for {name pins} $macro_clocks {
  set root [root_net [$block findNet $name]]

  # pairs by column: the two pins of a way lie within one column width
  set points [lsort -integer -index 0 [lmap pin $pins {concat [lrange [$pin getAvgXY] 1 2] [list $pin]}]]
  set pairs {}
  foreach point $points {
    if {[llength $pairs] && [lindex $point 0] - [lindex $pairs end end 0] < 10 * $dbu} {
      lset pairs end [concat [lindex $pairs end] [list $point]]
    } else {
      lappend pairs [list $point]
    }
  }
  set places {}
  foreach pair $pairs {
    set x [expr {[tcl::mathop::+ {*}[lmap point $pair {lindex $point 0}]] / [llength $pair]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $pair {lindex $point 1}]] / [llength $pair]}]
    lappend places [list $x [expr {$y - 2 * $dbu}]]
  }
  set trunk_x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}]
  set trunk_y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]
  set trunk [add_clock_buffer "sram_clock_trunk$pair_count" $trunk_x $trunk_y $root]
  foreach pair $pairs place $places {
    set sram_net [add_clock_buffer "sram_clock_buffer$pair_count" {*}$place $trunk]
    foreach point $pair {
      [lindex $point 2] connect $sram_net
    }
    puts "cts: [join [lmap point $pair {[[lindex $point 2] getInst] getName}] { and }] on sram_clock_buffer$pair_count, trunk from [$root getName]"
    incr pair_count
  }
}
detailed_placement
global_connect

# chains by leaf
# The chains were stitched by location before the tree existed, so neighbours
# in a chain often hung on different leaf buffers, and hold repair buffered
# every such hop for the skew between the two leaves. The flops are now taken
# leaf by leaf, the leaves in order along the stitching's curve and the flops
# of a leaf along it too, so that most hops stay on one leaf. The chains keep
# their ports, count and lengths.
source [file dirname [info script]]/../scan_curve.tcl
set die [$block getDieArea]
set grid 256
set step [expr {max([$die dx], [$die dy]) / double($grid)}]
set chain_count 2
set first_stage {(^|[./])stage1(\[|$)}
proc driver_through_buffers {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}
set chain_heads {}
set chain_tails {}
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  # the tail pin: the first input on the way back from scan_out to a flop
  set tail_pin NULL
  set net [$scan_out getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "cts: scan_out\[$chain\] has no driving flop"
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      break
    }
    set tail_pin [$inst findITerm A]
    set net [$tail_pin getNet]
  }
  if {$tail_pin eq "NULL"} {
    error "cts: scan_out\[$chain\] has no output buffer"
  }

  # members from scan_in on
  # the head net: the one that drives the first flop, behind the input buffers
  set net [$scan_in getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set buffer NULL
    set flop NULL
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
        set flop $iterm
      } elseif {[string match BUF* $master] && ![$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$flop ne "NULL" || $buffer eq "NULL"} {
      break
    }
    set net [[$buffer findITerm Y] getNet]
  }
  if {$flop eq "NULL"} {
    error "cts: no flop behind scan_in\[$chain\]"
  }
  lappend chain_heads $net

  # members from the head on
  set members {}
  while {1} {
    set next NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        set next $inst
      } elseif {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]] && $iterm ne $tail_pin} {
        foreach load [[[$inst findITerm Y] getNet] getITerms] {
          if {[[$load getMTerm] getName] eq "SI"} {
            set next [$load getInst]
          }
        }
      }
    }
    if {$next eq "NULL"} {
      break
    }
    lappend members $next
    set net [[$next findITerm QN] getNet]
    if {[llength $members] > 100000} {
      error "cts: chain $chain does not end"
    }
  }
  if {[[driver_through_buffers [$tail_pin getNet]] getInst] ne [lindex $members end]} {
    error "cts: chain $chain traced to [[lindex $members end] getName], which does not drive scan_out"
  }
  lappend chain_tails $tail_pin
  lappend chains $members
}
set lengths [lmap members $chains {llength $members}]
set all_members [concat {*}$chains]

# leaves along the curve
set leaves [dict create]
foreach inst $all_members {
  set clock_net [[$inst findITerm CLK] getNet]
  lassign [$inst getLocation] x y
  set along [expr {min($grid - 1, int($y / $step))}]
  set across [expr {min($grid - 1, int(([$die xMax] - $x) / $step))}]
  dict lappend leaves [$clock_net getName] [list [hilbert_index $grid $along $across] $x $y $inst]
}
set ranked_leaves {}
dict for {name flops} $leaves {
  set x [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 1}]] / [llength $flops]}]
  set y [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 2}]] / [llength $flops]}]
  set along [expr {min($grid - 1, int($y / $step))}]
  set across [expr {min($grid - 1, int(([$die xMax] - $x) / $step))}]
  lappend ranked_leaves [list [hilbert_index $grid $along $across] $name [lsort -integer -index 0 [lsort -integer -index 1 $flops]]]
}
set order {}
foreach leaf [lsort -integer -index 0 [lsort -index 1 $ranked_leaves]] {
  foreach flop [lindex $leaf 2] {
    lappend order [lindex $flop 3]
  }
}

# new chains of the old lengths
# Each chain keeps the flop that the stitching put next to its scan_in port
# and the one next to its scan_out port, so that the port paths stay as short
# as the stitching made them: taken from the middle of the leaf order, a head
# flop stood far from its port and on an earlier leaf, and the bank view's
# setup at scan_in grew by 30 and 41 ps in a trial run.
set pinned {}
foreach members $chains {
  lappend pinned [lindex $members 0] [lindex $members end]
}
set order [lmap inst $order {expr {$inst in $pinned ? [continue] : $inst}}]
set new_chains {}
set first 0
foreach length $lengths members $chains {
  set inner [expr {$length - 2}]
  set members [concat [list [lindex $members 0]] [lrange $order $first [expr {$first + $inner - 1}]] [list [lindex $members end]]]
  incr first $inner
  lappend new_chains $members
}
if {$first != [llength $order]} {
  error "cts: [llength $order] flops to place in chains, $first placed"
}
foreach members $new_chains {
  if {[regexp $first_stage [[lindex $members end] getName]]} {
    error "cts: a chain ends on a synchronizer first stage, [[lindex $members end] getName]"
  }
}

# stitching again
# SI pins are moved from the old chain's nets to the new ones. Buffers that the
# stitching's repair put on the old links and that now drive nothing are removed.
set old_nets {}
foreach inst $all_members {
  set shift_in [$inst findITerm SI]
  lappend old_nets [$shift_in getNet]
  $shift_in disconnect
}
foreach tail_pin $chain_tails {
  lappend old_nets [$tail_pin getNet]
  $tail_pin disconnect
}
foreach members $new_chains head $chain_heads tail_pin $chain_tails {
  set previous $head
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $tail_pin connect $previous
}
set removed 0
set pending [lsort -unique $old_nets]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[llength [$net getBTerms]]} {
    continue
  }
  set driver [$net getFirstOutput]
  set loads [expr {[llength [$net getITerms]] - ($driver ne "NULL")}]
  if {$loads || $driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  if {$input_net ne "NULL"} {
    lappend pending $input_net
  }
}
set hops 0
set same_leaf 0
foreach members $new_chains {
  for {set index 1} {$index < [llength $members]} {incr index} {
    incr hops
    if {[[[lindex $members $index] findITerm CLK] getNet] eq [[[lindex $members [expr {$index - 1}]] findITerm CLK] getNet]} {
      incr same_leaf
    }
  }
}
puts "cts: chains of [join $lengths { and }] flops over [dict size $leaves] leaves, $same_leaf of $hops hops on one leaf, $removed old link buffers removed"

set listing [open $stage_dir/scan_chains.txt w]
puts $listing "# chain position instance"
puts $listing "# scan_in drives position 0. SDFH has only QN, so the flop at position p holds the bit"
puts $listing "# shifted in p cycles earlier, inverted p times, and scan_out inverts once more."
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set position 0
  foreach inst [lindex $new_chains $chain] {
    puts $listing "$chain $position [$inst getName]"
    incr position
  }
}
close $listing

# constraints behind the tree
# The port budgets count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $project/constraints/$level.sdc
free_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners tree $corners

# SRAM clock offsets
# Hung near the root, the SRAM clocks see clk 60 to 80 ps before the write
# buffer registers that feed their inputs, which costs those inputs as much
# setup. Where the grade sets an offset for a way, padding buffers in front of
# its pair buffer delay its two SRAM clocks by about that much at SS. An offset
# d at SS costs about 0.59 d of hold at FF on the SRAM inputs (1.45 GHz grade:
# clock plan, SRAM clock offset), so each way's offset stays under its inputs'
# hold less 15 ps. The SRAM read paths, which launch on these clocks, have
# over 150 ps of setup to give.
proc clock_pin_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "cts: no clock arrival at [get_full_name $pin] at $corner"
  }
  return [expr {($early + $late) / 2}]
}
set pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set pad_count 0
for {set pair 0} {$pair < $pair_count} {incr pair} {
  set buffer [$block findInst sram_clock_buffer$pair]
  set srams [lmap iterm [[[$buffer findITerm Y] getNet] getITerms] {
    expr {[[$iterm getInst] getMaster] eq [$buffer getMaster] ? [continue] : [$iterm getInst]}
  }]
  if {![regexp {g_way\\?\[([0-9]+)\\?\]} [[lindex $srams 0] getName] -> way]} {
    error "cts: no way index in [[lindex $srams 0] getName]"
  }
  set offset [lindex [grade_setting bank_sram_clock_offsets_ps] $way]
  if {$offset <= 0} {
    continue
  }
  set sram_clock [get_pins "[[lindex $srams 0] getName]/clk"]
  set base [clock_pin_arrival $sram_clock SS]
  set pads 0
  lassign [$buffer getLocation] x y
  while {[clock_pin_arrival $sram_clock SS] < $base + $offset - 5} {
    if {$pads == 8} {
      error "cts: way $way's SRAM clock still under its offset of $offset ps after 8 padding buffers"
    }
    set input [$buffer findITerm A]
    set feed [$input getNet]
    set pad [odb::dbInst_create $block $pad_master "sram_clock_pad${pair}_$pads"]
    $pad setLocation $x [expr {round($y - ($pads + 1) * 0.27 * $dbu)}]
    $pad setPlacementStatus PLACED
    [$pad findITerm A] connect $feed
    set padded [odb::dbNet_create $block "sram_clock_pad${pair}_${pads}_net"]
    $padded setSigType CLOCK
    [$pad findITerm Y] connect $padded
    $input disconnect
    $input connect $padded
    incr pads
    incr pad_count
    estimate_parasitics -placement
    # A padding BUFx4 adds about 25 ps at SS. Where the last one passes the
    # offset by more than 5 ps, it takes the size that lands nearest to it.
    set best [list [expr {abs([clock_pin_arrival $sram_clock SS] - $base - $offset)}] $pad_master]
    if {[clock_pin_arrival $sram_clock SS] > $base + $offset + 5} {
      foreach size {BUFx2 BUFx3 BUFx6f BUFx12} {
        set master [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
        $pad swapMaster $master
        estimate_parasitics -placement
        set miss [expr {abs([clock_pin_arrival $sram_clock SS] - $base - $offset)}]
        if {$miss < [lindex $best 0]} {
          set best [list $miss $master]
        }
      }
      $pad swapMaster [lindex $best 1]
      estimate_parasitics -placement
      break
    }
  }
  puts [format "cts: way %d SRAM clocks %.1f ps later at SS (offset %s ps), %d padding buffers, FF %.1f ps" \
    $way [expr {[clock_pin_arrival $sram_clock SS] - $base}] $offset $pads [clock_pin_arrival $sram_clock FF]]
}
if {$pad_count} {
  detailed_placement
  estimate_parasitics -placement
  report_corners offsets $corners
}

# repair
# Repair keeps each cell's threshold flavour, as at placement, for the SLVT
# cap. Here setup misses by up to 170 ps, most of it skew that the tree's
# repair takes up by sizing, and a trial of the 1.45 GHz grade that let this
# repair swap to SLVT passed 20% of the cells. That grade swaps on the global
# routes instead, where the ends left are the ones that need it.
# Hold is repaired with 10 ps in hand: flat timing at the top read hold inside a
# block some 5 ps worse than the block alone, and the SRAM inputs need 50 ps.
# A hold buffer may not take an end's setup slack under the grade's margin
# (0 ps at 1.35 GHz, as released; 10 ps at 1.45 GHz).
# The layout tool's hook keeps the repair to ends under the margin.
set_opt_config -keep_sizing_vt 1
repair_timing -setup -setup_margin 0 -skip_vt_swap
check_slvt_cap cts
set cells_before [llength [$block getInsts]]
set hold_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)/hold_repair.tcl
}
set hold_setup_options {}
if {[grade_setting bank_hold_setup_margin_ps] > 0} {
  set hold_setup_options [list -setup_margin [grade_setting bank_hold_setup_margin_ps]]
}
repair_timing -hold -hold_margin 10 {*}$hold_setup_options {*}$hold_options
set hold_cells [expr {[llength [$block getInsts]] - $cells_before}]
puts "cts: hold repair added $hold_cells cells"
detailed_placement
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
report_corners cts $corners
report_clock_latency -clocks clk
report_design_area
report_cts -out_file $stage_dir/cts_tree.rpt
report_checks -path_delay max -scenes SS -group_path_count 5 -format end > $stage_dir/cts_paths.txt
report_checks -path_delay min -scenes FF -group_path_count 5 -format end >> $stage_dir/cts_paths.txt
report_checks -path_delay max -scenes SS -fields {slew cap fanout} -digits 1 > $stage_dir/cts_worst.txt

write_db $stage_dir/cts.odb
