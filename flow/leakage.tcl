# Standard-cell leakage of a routed block at TT and SS, and its SLVT share
#
# Reads LEAK_DB (a routed database) and writes LEAK_REPORT with one line for each corner
# and one for the threshold voltages. Macros and physical cells (fill, decaps, taps) are
# left out, as in flow/cost.tcl: this is the standard cells' leakage. Leakage does not
# depend on activity or wires, so neither is read.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set report_file $::env(LEAK_REPORT)
read_db $::env(LEAK_DB)
define_corners tt ss
set nldm $platform_dir/lib/NLDM
foreach {corner tag} {tt TT ss SS} {
    foreach vt {LVT RVT SLVT} {
        foreach group {SEQ AO OA INVBUF SIMPLE} {
            read_liberty -corner $corner [lindex [lsort [glob $nldm/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]] 0]
        }
    }
    read_liberty -corner $corner $nldm/fakeram_256x64.lib
    read_liberty -corner $corner $nldm/fakeram7_128x64.lib
}

set counted {}
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> suffix]} {
        error "leakage: no threshold voltage in [$master getName]"
    }
    dict set counted [string map {\\ {}} [$inst getName]] 1
    if {$suffix eq "SL"} {
        incr slvt
    }
}

set report [open $report_file w]
foreach corner {tt ss} {
    with_output_to_variable text [list report_power -instances [get_cells *] -corner $corner -digits 8]
    set total 0.0
    set seen 0
    foreach line [split $text \n] {
        if {[regexp {^\s*([-\d.e+]+)\s+([-\d.e+]+)\s+([-\d.e+]+)\s+([-\d.e+]+)\s+(\S+)\s*$} $line -> internal switching leakage all name]} {
            if {[dict exists $counted [string map {\\ {}} $name]]} {
                set total [expr {$total + $leakage}]
                incr seen
            }
        }
    }
    if {$seen != [dict size $counted]} {
        error "leakage: the power report at $corner gave $seen of [dict size $counted] standard cells"
    }
    puts $report [format "leakage %s %.4f mW" $corner [expr {$total * 1e3}]]
}
puts $report [format "cells %d SLVT %d (%.1f%%)" [dict size $counted] $slvt [expr {100.0 * $slvt / [dict size $counted]}]]
close $report
