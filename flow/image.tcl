# Picture of the routed block, with the supply straps left out
source [file join [file dirname [info script]] setup.tcl]
read_physical_libraries
read_def [expr {[info exists ::env(IMAGE_DEF)] ? $::env(IMAGE_DEF) : "$build_dir/final.def"}]

# The M8 and M9 straps are also the block's supply pins, so their pin shapes go too.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                odb::dbBPin_destroy $pin
            }
        }
    }
}

# Cells are drawn only where they span a few pixels, so the picture is made at 0.1 um a
# pixel and scaled down afterwards.
save_image -resolution 0.1 [expr {[info exists ::env(IMAGE_PNG)] ? $::env(IMAGE_PNG) : "$build_dir/final_full.png"}]
