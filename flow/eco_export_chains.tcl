# Scan chains of a layout

read_db $::env(MRB_ECO_START_ODB)
source [file join [file dirname [info script]] eco_chains.tcl]
write_chains [ord::get_db_block] $::env(MRB_ECO_START_CHAINS)
