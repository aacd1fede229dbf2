# Abstract of the top for the chip, from its final database

set level bfc_top
source [file dirname [info script]]/../common.tcl

read_db $::env(HANDOFF_DB)
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)
