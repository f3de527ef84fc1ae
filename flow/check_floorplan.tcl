# Floorplan and scan check on a layout (CHECK_INPUT: an .odb or a .def; default the placed block)
source [file join [file dirname [info script]] setup.tcl]

set input [expr {[info exists ::env(CHECK_INPUT)] ? $::env(CHECK_INPUT) : "$build_dir/place.odb"}]
if {[file extension $input] eq ".def"} {
    read_physical_libraries
    read_def $input
} else {
    read_db $input
}

set block [ord::get_db_block]
set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

set die [$block getDieArea]
set core [$block getCoreArea]

# Utilization
# The floorplan sets 62%, and placement repair may add a few points.
set cell_area 0
set macro_area 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_WELLTAP"} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
if {$cells} {
    set utilization [expr {($cell_area + $macro_area) / $core_area}]
    puts [format "utilization %.3f (%d cells)" $utilization $cells]
    if {$utilization < 0.60 || $utilization > 0.66} {
        fail [format "utilization %.3f is outside 0.60 to 0.66" $utilization]
    }
} else {
    puts "utilization: no standard cells, not judged"
}

# Outline
set aspect [expr {double([$core dy]) / [$core dx]}]
if {abs($aspect - 1.5) > 0.01} {
    fail [format "core aspect %.3f, not 1.5 tall" $aspect]
}

# Macros: fixed, facing the spine, east column flush, pins on M4 tracks, halos clear
set halo_x [dbu 0.54]
set halo_y [dbu 0.60]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 20} {
    fail "[llength $macros] macros, expected 20"
}
set lefts [lsort -integer -unique [lmap inst $macros {[$inst getBBox] xMin}]]
set spine_centre [expr {([lindex $lefts 1] + [lindex $lefts 2] + [[[lindex $macros 0] getMaster] getWidth]) / 2}]
set flush 0
foreach inst $macros {
    set name [plain_name $inst]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        fail "$name is not fixed"
    }
    set expected [expr {[$box xMax] <= $spine_centre ? "MY" : "R0"}]
    if {[$inst getOrient] ne $expected} {
        fail "$name is [$inst getOrient], expected $expected to face the spine"
    }
    if {[$box xMax] == [$core xMax]} {
        incr flush
    }
    if {[$box yMin] % [dbu 0.048] != 0} {
        fail "$name is off the M4 pin tracks"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
}
if {$flush != 4} {
    fail "$flush macros flush with the east core edge, expected the 4 outer-east banks"
}
set halos [lmap inst $macros {
    set box [$inst getBBox]
    list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach halo $halos {
        lassign $halo x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            incr intruders
            if {$intruders <= 5} {
                fail "[plain_name $inst] lies in a macro halo"
            }
        }
    }
}
if {$intruders > 5} {
    fail "$intruders cells in macro halos in all"
}

# Pins: streams on the west edge, keystone below y = 60 um, the rest on the north edge,
# signals on M1 to M7
set top_signal_layer 7
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fail "$name has no pin"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set layer [[$box getTechLayer] getName]
    if {![regexp {^M(\d)$} $layer -> level] || $level > $top_signal_layer} {
        fail "$name is on $layer, above M$top_signal_layer"
    }
    set edge [expr {
        [$box xMin] == [$die xMin] ? "west" :
        [$box xMax] == [$die xMax] ? "east" :
        [$box yMin] == [$die yMin] ? "south" :
        [$box yMax] == [$die yMax] ? "north" : "inside"
    }]
    if {[string match ks_* $name]} {
        if {$edge ne "west" || $y > [dbu 60]} {
            fail "$name is on the $edge edge at y = [um $y] um, expected west below 60 um"
        }
    } elseif {[string match spec_* $name]} {
        if {$edge ne "west" || $y < [dbu 60]} {
            fail "$name is on the $edge edge at y = [um $y] um, expected west above 60 um"
        }
    } elseif {$edge ne "north"} {
        fail "$name is on the $edge edge, expected north"
    }
}

# Routing layers
set top_layer [$block getMaxRoutingLayer]
if {$top_layer > 0} {
    set name [[[[ord::get_db] getTech] findRoutingLayer $top_layer] getName]
    if {$name ne "M7"} {
        fail "top routing layer is $name, expected M7"
    }
}

# Scan chains
# Until the chains are stitched the scan inputs drive nothing. Once stitched, each of
# scan_in[0] to scan_in[7] starts a chain.
set chains 0
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]]} {
        incr chains
    }
}
if {$chains == 0} {
    puts "scan: not stitched yet"
} elseif {$chains != 8} {
    fail "$chains scan chains, expected 8"
}

if {$failures} {
    puts "check_floorplan: $failures failures in $input"
    exit 1
}
puts "check_floorplan: pass ($input)"
