# Parasitics of one level at one of sign-off's extraction corners, one corner a session

set level $::env(HANDOFF_LEVEL)
source [file dirname [info script]]/../common.tcl
set corner $::env(HANDOFF_CORNER)

foreach lef $physical_views {
  read_lef $lef
}
if {$level eq "bfc_top"} {
  read_lef $::env(BANK_LEF)
}
read_def $::env(HANDOFF_DEF)

# The kit's via resistances, which setRC.tcl gives in kOhm. A database read
# from LEF and DEF has none, and vias would then cost nothing.
set rc_file [open $platform/setRC.tcl]
set rc_text [read $rc_file]
close $rc_file
set vias 0
foreach {line via resistance} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $rc_text] {
  [[ord::get_db_tech] findLayer $via] setResistance [expr {$resistance * 1000.0}]
  incr vias
}
if {!$vias} {
  error "spef: no via resistance found in $platform/setRC.tcl"
}

# The kit has one set of rules (model 0), which every corner takes.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(HANDOFF_OUT)
