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
# The floorplan sets 62%, and placement repair may add a few points. Taps, fillers and
# decaps are not counted.
set cell_area 0
set macro_area 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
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

# Die and core as frozen at RTL freeze
# The one-lane derivative gives its own outline and macro count in the environment.
set frozen_die {0 0 164.646 244.89}
set frozen_core {2.16 2.16 162.486 242.73}
set macro_count 20
if {[info exists ::env(FROZEN_DIE)]} {
    set frozen_die $::env(FROZEN_DIE)
    set frozen_core $::env(FROZEN_CORE)
    set macro_count $::env(MACRO_COUNT)
}
foreach {name box figures} [list die $die $frozen_die core $core $frozen_core] {
    set found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$found ne [lmap figure $figures {dbu $figure}]} {
        fail [format "$name is (%s), frozen at (%s) um" [join [lmap value $found {um $value}] " "] [join $figures " "]]
    }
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
if {[llength $macros] != $macro_count} {
    fail "[llength $macros] macros, expected $macro_count"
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
# Until the chains are stitched the scan inputs drive nothing. Once stitched, scan_in[k]
# reaches scan_out[k] through one chain of scan flops, QN to SI, where buffers and
# inverters may stand on a link (the kit's clock inverters CKINVDC too: repair put one on
# a link in run 17, and the scan shift passed through it). Chains 0 to 6 run on clk and chain 7 on hclk, every scan
# flop is on exactly one chain, the clk chains are within 1% of each other in length, and
# each slice column keeps its bit order.
proc link_ends {net} {
    set flops {}
    set ports {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                continue
            } elseif {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend flops $inst
            } elseif {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    list $flops $ports
}

set stitched 0
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]]} {
        incr stitched
    }
}
if {$stitched == 0} {
    puts "scan: not stitched yet"
} else {
    set chain_clocks {clk clk clk clk clk clk clk hclk}
    set on_chain {}
    set lengths {}
    for {set chain 0} {$chain < 8} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set position 0
        set strangers 0
        while {1} {
            lassign [link_ends $net] flops ports
            if {[llength $flops] + [llength $ports] != 1} {
                fail "chain $chain: the link after position $position reaches [llength $flops] scan inputs and the ports {$ports}"
                break
            }
            if {[llength $ports]} {
                if {[lindex $ports 0] ne "scan_out\[$chain\]"} {
                    fail "chain $chain ends on [lindex $ports 0]"
                }
                break
            }
            set inst [lindex $flops 0]
            set name [plain_name $inst]
            if {[dict exists $on_chain $name]} {
                fail "chain $chain: $name is already on chain [lindex [dict get $on_chain $name] 0]"
                break
            }
            dict set on_chain $name [list $chain $position]
            set clock [clock_port [[$inst findITerm CLK] getNet]]
            if {$clock ne [lindex $chain_clocks $chain] && [incr strangers] <= 3} {
                fail "chain $chain: $name is clocked by '$clock', expected [lindex $chain_clocks $chain]"
            }
            if {[regexp $synchronizer_regexp $name] || [string match *reset_sync* $name]} {
                fail "chain $chain: $name is a synchronizer flop"
            }
            set net [[$inst findITerm QN] getNet]
            incr position
        }
        if {$strangers > 3} {
            fail "chain $chain: $strangers flops on other clocks in all"
        }
        lappend lengths $position
    }
    puts "scan: chains of [join $lengths {, }] flops"

    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[is_scan_flop $inst]} {
            incr scan_flops
            if {![dict exists $on_chain [plain_name $inst]]} {
                fail "[plain_name $inst] is on no chain"
            }
        }
    }
    set core_lengths [lrange $lengths 0 6]
    set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
    if {$spread > 0.01 * [tcl::mathfunc::max {*}$core_lengths]} {
        fail "the clk chains differ by $spread flops"
    }

    # Slice columns: consecutive bits sit next to each other on one chain, or at the ends
    # of two chains where a cut falls inside the column.
    set record [expr {[info exists ::env(SLICES_RECORD)] ? $::env(SLICES_RECORD) : "$build_dir/slices.tsv"}]
    set file [open $record]
    gets $file
    set slices {}
    while {[gets $file line] >= 0} {
        lassign [split $line \t] name slice bit
        dict set slices $slice $bit $name
    }
    close $file
    set broken 0
    dict for {slice bits} $slices {
        set previous ""
        foreach bit [lsort -integer [dict keys $bits]] {
            set name [dict get $bits $bit]
            if {![dict exists $on_chain $name]} {
                continue
            }
            lassign [dict get $on_chain $name] chain position
            if {$previous ne ""} {
                lassign $previous last_chain last_position
                set last_length [lindex $lengths $last_chain]
                set adjacent [expr {$chain == $last_chain && abs($position - $last_position) == 1}]
                set across [expr {$chain != $last_chain && $last_position in [list 0 [expr {$last_length - 1}]]
                    && $position in [list 0 [expr {[lindex $lengths $chain] - 1}]]}]
                if {!$adjacent && !$across} {
                    incr broken
                    if {$broken <= 5} {
                        fail "slice $slice: bit $bit is at chain $chain position $position, apart from the bit below it"
                    }
                }
            }
            set previous [list $chain $position]
        }
    }
    if {$broken > 5} {
        fail "$broken breaks of bit order in slice columns in all"
    }
    puts "scan: $scan_flops scan flops, [dict size $on_chain] on the chains"
}

if {$failures} {
    puts "check_floorplan: $failures failures in $input"
    exit 1
}
puts "check_floorplan: pass ($input)"
