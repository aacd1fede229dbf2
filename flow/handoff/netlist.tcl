# Netlists of one level from its final database, with and without supply pins

set level $::env(HANDOFF_LEVEL)
source [file dirname [info script]]/../common.tcl

read_db $::env(HANDOFF_DB)
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(HANDOFF_OUT).v
write_verilog -include_pwr_gnd -remove_cells {FILLER*} $::env(HANDOFF_OUT)_pg.v
