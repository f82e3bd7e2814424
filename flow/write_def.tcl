# DEF of a database

source flow/common.tcl
read_db $::env(WRITE_DB)
write_def [file rootname $::env(WRITE_DB)].def
