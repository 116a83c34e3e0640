read_db $::env(PLACED_ODB)
source [file join [file dirname [info script]] spares_broken.tcl]
write_db $::env(BROKEN_ODB)
