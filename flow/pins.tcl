# Pins: streams on the west edge, host, clocks and test on the north edge
source [file join [file dirname [info script]] setup.tcl]
open_stage macros

proc ports {args} {
    set names {}
    foreach pattern $args {
        foreach bterm [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}]] {
            if {[string match $pattern $bterm]} {
                lappend names $bterm
            }
        }
    }
    return $names
}

set die [[ord::get_db_block] getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]

# West edge
# The keystone ports take the south end, beside the writer and the output skid. The
# spectral ports run from y = 60 um northwards. Each bus keeps its bit order.
set keystone_in [ports ks_in_tdata* ks_in_tvalid ks_in_tlast ks_in_tuser ks_in_tready]
set keystone_out [ports ks_out_tdata* ks_out_tvalid ks_out_tlast ks_out_tuser ks_out_tready]
set spectral_in [ports spec_in_tdata* spec_in_tvalid spec_in_tlast spec_in_tuser spec_in_tready]
set spectral_out [ports spec_out_tdata* spec_out_tvalid spec_out_tlast spec_out_tuser spec_out_tready]
set_io_pin_constraint -pin_names $keystone_in -region left:2-30 -group -order
set_io_pin_constraint -pin_names $keystone_out -region left:31-59 -group -order
set_io_pin_constraint -pin_names $spectral_in -region left:60-[expr {round($die_height / 2)}] -group -order
set_io_pin_constraint -pin_names $spectral_out -region left:[expr {round($die_height / 2)}]-[expr {round($die_height) - 2}] -group -order

# North edge
# The core clock enters over the spine, where its tree starts. The host bus, the fabric
# clock and the scan ports share the rest of the edge.
set columns {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $bank_macro_regexp [plain_name $inst]]} {
        set box [$inst getBBox]
        dict set columns [$box xMin] [$box xMax]
    }
}
set lefts [lsort -integer [dict keys $columns]]
set spine_centre [um [expr {([dict get $columns [lindex $lefts 1]] + [lindex $lefts 2]) / 2}]]
place_pin -pin_name clk -layer M5 -location [list $spine_centre $die_height] -force_to_die_boundary
set host [ports ahb_* irq hclk hresetn]
set test [ports rst_n scan_en test_mode scan_in* scan_out*]
set_io_pin_constraint -pin_names $host -region top:[expr {round($spine_centre) + 4}]-[expr {round($die_width) - 2}]
set_io_pin_constraint -pin_names $test -region top:2-[expr {round($spine_centre) - 4}]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks

save_stage pins
