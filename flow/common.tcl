# Layout settings for both levels. The stage script sets level first.

set platform $::env(FLOW_HOME)/platforms/asap7
set project [file normalize [file dirname [info script]]/..]
# Build folder of the grade (make sets BFC_BUILD: build for the 1.35 GHz grade,
# build/1450 for the 1.45 GHz grade); the constraints read BFC_GRADE.
set build_dir $project/build
if {[info exists ::env(BFC_BUILD)] && $::env(BFC_BUILD) ne ""} {
  set build_dir [file join $project $::env(BFC_BUILD)]
}
set threads 4
if {[info exists ::env(LAYOUT_THREADS)]} {
  set threads $::env(LAYOUT_THREADS)
}
set_thread_count $threads

# grade
# The grade picks the core period in the constraints (BFC_GRADE) and the
# settings below. The 1.35 GHz grade's settings are those of release 1.0.1;
# the 1.45 GHz grade's are set out in the 1.45 GHz grade: clock plan.
set grade 1350
if {[info exists ::env(BFC_GRADE)] && $::env(BFC_GRADE) ne ""} {
  set grade $::env(BFC_GRADE)
}
set grade_settings {
  1350 {
    bank_vt_swap 0
    bank_hold_setup_margin_ps 0
    bank_route_setup_margin_ps 0
    bank_sram_clock_offsets_ps {0 0 0 0}
    slvt_cap_pct 35
    top_gate_cluster 0
    top_hold_setup_margin_ps 0
    top_port_skew_ps 25.0
    top_port_clock_buffers 1
    top_early_launch_ps 0
    top_gate_clock_delay_ps 0
    top_eco_second_hold_round 0
    top_eco_take_hold_buffers 0
    top_slvt_gates 0
    top_port_buffers_export_only 0
    top_port_buffers_shared 0
    top_hub_edge_straps 0
    top_row_gap_straps {}
    top_pins_from_plan 1
  }
  1450 {
    bank_vt_swap 1
    bank_hold_setup_margin_ps 10
    bank_route_setup_margin_ps 10
    bank_sram_clock_offsets_ps {35 30 25 30}
    slvt_cap_pct 30
    top_gate_cluster 12
    top_hold_setup_margin_ps 10
    top_port_skew_ps 5.0
    top_port_clock_buffers 3
    top_early_launch_ps 40
    top_gate_clock_delay_ps 30
    top_eco_second_hold_round 1
    top_eco_take_hold_buffers 1
    top_slvt_gates 1
    top_port_buffers_export_only 1
    top_port_buffers_shared 1
    top_hub_edge_straps 1
    top_row_gap_straps {8.298}
    top_pins_from_plan 1
  }
}
if {![dict exists $grade_settings $grade]} {
  error "common: unknown grade $grade (BFC_GRADE is 1350 or 1450)"
}
# -setup_margin for the top's hold repair: none at 1.35 GHz, as released
proc top_hold_setup_options {} {
  set margin [grade_setting top_hold_setup_margin_ps]
  return [expr {$margin > 0 ? [list -setup_margin $margin] : {}}]
}
proc grade_setting {name} {
  global grade grade_settings
  return [dict get $grade_settings $grade $name]
}

# timing views, slow corner
foreach vt {L SL} {
  foreach group {AO_%sVT_SS_nldm_211120.lib.gz INVBUF_%sVT_SS_nldm_220122.lib.gz OA_%sVT_SS_nldm_211120.lib.gz
                 SEQ_%sVT_SS_nldm_220123.lib SIMPLE_%sVT_SS_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# physical views, read by the first stage only
set physical_views [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram_256x128.lef]

# routing layers
if {$level eq "bfc_bank"} {
  set top_signal_layer M6
} else {
  set top_signal_layer M7
}

# cells that neither synthesis nor repair may use
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set tap_master TAPCELL_ASAP7_75t_L
set tie_low {TIELOx1_ASAP7_75t_L L}
set hold_buffer BUFx2_ASAP7_75t_L

# Load the database of a stage with its constraints and wire values.
proc open_stage {odb} {
  global project level
  read_db $odb
  read_sdc $project/constraints/$level.sdc
  set_layout_settings
}

proc set_layout_settings {} {
  global platform top_signal_layer layout_dont_use
  source $platform/setRC.tcl
  # The platform's clock wire value (51 ohm/um) is far above M5's 19, where the tree is routed.
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-$top_signal_layer -clock M2-$top_signal_layer
  set_dont_use $layout_dont_use
}

# power straps, also read by the pin plan to keep M6 pins off the straps
array set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
array set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

# Share of SLVT among the logic cells (taps, fillers and macros left out), and
# a stop when it passes the grade's cap, which keeps room under the
# specification's 35% for later repairs.
proc slvt_share {} {
  set logic 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    incr logic
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
  return [expr {$logic ? 100.0 * $slvt / $logic : 0.0}]
}
proc check_slvt_cap {stage} {
  set share [slvt_share]
  puts [format "%s: SLVT %.1f%% of logic cells, cap %s%%" $stage $share [grade_setting slvt_cap_pct]]
  if {$share > [grade_setting slvt_cap_pct]} {
    error [format "%s: SLVT share %.1f%% over the grade's cap of %s%%" $stage $share [grade_setting slvt_cap_pct]]
  }
}
