# Pins of the one-lane derivative: every signal pin where release 1.3 has it
set ::env(PIN_TABLE) [file join [file dirname [info script]] pins.tsv]
source [file join [file dirname [file dirname [info script]]] grade pins.tcl]
