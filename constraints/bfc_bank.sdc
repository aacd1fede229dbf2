# bfc_bank constraints, times in ps and capacitances in fF

if {[info exists SIGNOFF_MODE]} {
  set mode $SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "bfc_bank.sdc: unknown mode $mode"
}

# grade: the core clock of the 1.35 GHz grade (740.7 ps) or of the 1.45 GHz grade
# (689.7 ps); the budgets below are shares of it
if {[info exists BFC_GRADE]} {
  set grade $BFC_GRADE
} elseif {[info exists ::env(BFC_GRADE)]} {
  set grade $::env(BFC_GRADE)
} else {
  set grade 1350
}
if {$grade eq "1350"} {
  set core_period 740.7
} elseif {$grade eq "1450"} {
  set core_period 689.7
} else {
  error "bfc_bank.sdc: unknown grade $grade"
}

# clock
if {$mode eq "func"} {
  set period $core_period
} else {
  set period 10000.0
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode
if {$mode eq "func"} {
  # Functional mode: the scan enable is held low, so scan muxes pass functional data only.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Shift mode: the scan enable is held high, so the chains shift and the clock gates stay open.
  set_case_analysis 1 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so its cell delays get 10% instead of 5% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets
# The budgets are shares of the period and hold in all eight placements. In an
# outer bank the request pins are driven by the inner bank's ft_req_out and the
# response pins drive its ft_rsp_in, so the feedthrough shares are set to add
# up with the request and response shares along those paths (integration
# notes, Port budgets). The reset comes from the top's synchronizer and is not
# fed through. The earliest change at a registered input is taken as 15 ps,
# an assumed fast-corner clock-to-output time of the register outside.
# Feedthrough inputs get no such credit.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set request_inputs [get_ports req_*]
set reset_inputs [get_ports rst_n]
set response_outputs [get_ports rsp_*]
set scan_inputs [get_ports {scan_in* scan_en}]
set scan_outputs [get_ports scan_out*]

set_input_delay {*}$outside -max [expr {0.58 * $period}] $request_inputs
set_input_delay {*}$outside -min 15 $request_inputs
set_input_delay {*}$outside -max [expr {0.45 * $period}] $reset_inputs
set_input_delay {*}$outside -min 15 $reset_inputs
set_output_delay {*}$outside -max [expr {0.50 * $period}] $response_outputs
set_output_delay {*}$outside -min 0 $response_outputs

set_input_delay {*}$outside -max [expr {0.30 * $period}] $scan_inputs
set_input_delay {*}$outside -min 15 $scan_inputs
set_output_delay {*}$outside -max [expr {0.30 * $period}] $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# feedthrough, request toward the outer bank and response toward the hub
set_input_delay {*}$outside -max [expr {0.25 * $period}] [get_ports ft_req_in*]
set_input_delay {*}$outside -min 0 [get_ports ft_req_in*]
set_output_delay {*}$outside -max [expr {0.44 * $period}] [get_ports ft_req_out*]
set_output_delay {*}$outside -min 0 [get_ports ft_req_out*]
set_input_delay {*}$outside -max [expr {0.52 * $period}] [get_ports ft_rsp_in*]
set_input_delay {*}$outside -min 0 [get_ports ft_rsp_in*]
set_output_delay {*}$outside -max [expr {0.20 * $period}] [get_ports ft_rsp_out*]
set_output_delay {*}$outside -min 0 [get_ports ft_rsp_out*]
