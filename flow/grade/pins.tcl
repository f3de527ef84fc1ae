# Pins from a table of a released block's routed DEF
# The pin placer's result follows the netlist, and the grade's netlist moved 160 of the
# 381 pins in run 23. Each table holds the pins of the release whose place the layout
# takes (flow/grade/pin_table.py): release 1.2's for the grade and the two-lane block,
# release 1.3's for the one-lane derivative.
source [file join [file dirname [file dirname [info script]]] setup.tcl]
open_stage macros

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
# PIN_TABLE names another table, for the failing case of this stage's checks.
set table_file [file join [file dirname [info script]] pins.tsv]
if {[info exists ::env(PIN_TABLE)]} {
    set table_file $::env(PIN_TABLE)
}
set table [open $table_file]
set placed {}
while {[gets $table line] >= 0} {
    if {[string match "#*" $line]} {
        continue
    }
    lassign [split $line \t] name layer_name x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "pins: $name of the table is not a port of the design"
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
        error "pins: no layer $layer_name for $name"
    }
    if {[llength [$bterm getBPins]]} {
        error "pins: $name already has a pin"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
    $bpin setPlacementStatus PLACED
    dict set placed $name 1
}
close $table

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed $name]} {
        error "pins: port $name has no row in the table"
    }
}
puts "pins: [dict size $placed] pins placed from [file tail [file dirname $table_file]]/[file tail $table_file]"

save_stage pins
