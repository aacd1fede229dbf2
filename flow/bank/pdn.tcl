# bfc_bank power grid: M1 and M2 rails, M5 and M6 straps, M6 straps as the supply pins

set level bfc_bank
source [file dirname [info script]]/../common.tcl
set stage_dir $build_dir/bank
open_stage $stage_dir/scan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The M5 straps also cross the macros, where the SRAMs' M4 rails meet them.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap(width) -spacing $m5_strap(spacing) \
  -pitch $m5_strap(pitch) -offset $m5_strap(offset)
add_pdn_stripe -grid core -layer M6 -width $m6_strap(width) -spacing $m6_strap(spacing) \
  -pitch $m6_strap(pitch) -offset $m6_strap(offset)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM rails
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

write_db $stage_dir/pdn.odb
