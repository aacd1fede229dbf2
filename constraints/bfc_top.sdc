# bfc_top constraints, units ps and fF

# mode
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "bfc_top.sdc: unknown mode $mode"
}

# grade: the core clock of the 1.35 GHz grade (740.7 ps) or of the 1.45 GHz grade (689.7 ps); the
# ring clock and the shift clock are the same in both
set grade 1350
if {[info exists ::BFC_GRADE]} {
    set grade $::BFC_GRADE
} elseif {[info exists ::env(BFC_GRADE)]} {
    set grade $::env(BFC_GRADE)
}
if {$grade eq "1350"} {
    set core_period 740.7
} elseif {$grade eq "1450"} {
    set core_period 689.7
} else {
    error "bfc_top.sdc: unknown grade $grade"
}

# clocks
if {$mode eq "func"} {
    set clk_period $core_period
    set ring_period 4000.0
} else {
    set clk_period 10000.0
    set ring_period 10000.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift mode holds scan_en high and functional mode holds it low, so that each mode times only its own
# path through the scan flops and clock gates.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 15 [get_ports {exp_valid exp_data[*]}]

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# scan chains 0 to 15 run on clk, chain 16 on ring_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set ring_scan_in [get_ports {scan_in[16]}]
set ring_scan_out [get_ports {scan_out[16]}]

if {$mode eq "func"} {
    # record input
    set_input_delay {*}$outside -max 300 [get_ports rec_*]
    set_input_delay {*}$outside -min 0 [get_ports rec_*]

    # result output
    set_output_delay {*}$outside -max 300 [get_ports res_*]
    set_output_delay {*}$outside -min 0 [get_ports res_*]

    # export port
    set_input_delay {*}$outside -max 370 [get_ports exp_ready]
    set_input_delay {*}$outside -min 0 [get_ports exp_ready]
    set_output_delay {*}$outside -max 370 [get_ports {exp_valid exp_data[*]}]
    set_output_delay {*}$outside -min 0 [get_ports {exp_valid exp_data[*]}]

    # register ring
    set_input_delay {*}$ring_outside -max 2000 [get_ports ring_in_*]
    set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
    set_output_delay {*}$ring_outside -max 2000 [get_ports ring_out_*]
    set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

    # scan ports
    set scan_delay [expr {0.3 * $clk_period}]
    set ring_scan_delay [expr {0.3 * $ring_period}]
    set_input_delay {*}$outside -max $scan_delay [concat $core_scan_in [get_ports scan_en]]
    set_input_delay {*}$outside -min 0 [concat $core_scan_in [get_ports scan_en]]
    set_output_delay {*}$outside -max $scan_delay $core_scan_out
    set_output_delay {*}$outside -min 0 $core_scan_out
    set_input_delay {*}$ring_outside -max $ring_scan_delay $ring_scan_in
    set_input_delay {*}$ring_outside -min 0 $ring_scan_in
    set_output_delay {*}$ring_outside -max $ring_scan_delay $ring_scan_out
    set_output_delay {*}$ring_outside -min 0 $ring_scan_out
} else {
    # every port at 30 % of the shift period
    set shift_delay [expr {0.3 * $clk_period}]
    set core_inputs [concat [get_ports rec_*] [get_ports exp_ready] [get_ports scan_en] $core_scan_in]
    set core_outputs [concat [get_ports res_*] [get_ports {exp_valid exp_data[*]}] $core_scan_out]
    set ring_inputs [concat [get_ports ring_in_*] $ring_scan_in]
    set ring_outputs [concat [get_ports ring_out_*] $ring_scan_out]
    set_input_delay {*}$outside -max $shift_delay $core_inputs
    set_input_delay {*}$outside -min 0 $core_inputs
    set_output_delay {*}$outside -max $shift_delay $core_outputs
    set_output_delay {*}$outside -min 0 $core_outputs
    set_input_delay {*}$ring_outside -max $shift_delay $ring_inputs
    set_input_delay {*}$ring_outside -min 0 $ring_inputs
    set_output_delay {*}$ring_outside -max $shift_delay $ring_outputs
    set_output_delay {*}$ring_outside -min 0 $ring_outputs
}

# resets
# rst_n and ring_rst_n are asynchronous at the pins and reach only the first stages of their synchronizers.
# The input delay of 0 only starts their paths at the pin, on the ideal clock edge rather than at the
# registers' mean arrival, because an asynchronous edge has no relation to the tree's latency. The bound
# below replaces the setup check and keeps the wire from the north edge to the hub within half a core period,
# rounded down to the ps (370 ps at 740.7 ps, 344 ps at 689.7 ps).
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set reset_bound [expr {floor(0.5 * $core_period)}]
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# A synchronizer's first stage samples an asynchronous edge, so hold against either clock means nothing there.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# clock crossings
# clk and ring_clk are asynchronous and meet only in the configuration unit's toggle handshakes, whose data is
# held until the receiving side has taken it. Every data and toggle wire into the other domain, the enables
# of the ring side's clock gates included, must arrive within one core period, so the data is settled before
# the synchronized toggle that samples it. The bound is set between the clocks and so covers every endpoint.
set handshake_bound $core_period
set_max_delay $handshake_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $handshake_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The receiving side reads held data only after the synchronized toggle, so the handshake and not the wire
# provides hold across the crossing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells -quiet */fakeram_256x128]
if {[llength $sram_cells]} {
    # The SRAM has only a typical view, so it takes 10 % at every corner.
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late 1.10 -cell_delay $sram_cells
}
