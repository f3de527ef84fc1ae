# Scan chains: seven on clk and one on hclk, stitched by location
source [file join [file dirname [info script]] setup.tcl]
open_stage place

set block [ord::get_db_block]
set chains_on {clk 7 hclk 1}

# Scan flops by clock
# The synchronizer and reset-synchronizer flops kept their plain masters in the swap, so
# they are not scan flops and stay off the chains.
set flops {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        set clock [clock_port [[$inst findITerm CLK] getNet]]
        if {![dict exists $chains_on $clock]} {
            error "scan_stitch: [plain_name $inst] is clocked from '$clock'"
        }
        dict lappend flops $clock $inst
    }
}

# Slice columns, in bit order
set slices {}
set slice_of {}
set file [open $build_dir/slices.tsv]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line \t] name slice bit
    dict set slices $slice $bit $name
    dict set slice_of $name $slice
}
close $file

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Serpentine order
# The core is cut into stripes 5.4 um wide, walked west to east, up the even stripes and
# down the odd ones. A slice column is one item, entered at its bottom bit on the way up
# and at its top bit on the way down, so its bits stay in order on the chain.
set stripe [dbu 5.4]
set core_left [[$block getCoreArea] xMin]
proc serpentine {insts} {
    global stripe core_left slices slice_of
    set by_name {}
    foreach inst $insts {
        dict set by_name [plain_name $inst] $inst
    }
    set items {}
    set seen {}
    foreach inst $insts {
        set name [plain_name $inst]
        if {[dict exists $slice_of $name]} {
            set slice [dict get $slice_of $name]
            if {[dict exists $seen $slice]} {
                continue
            }
            dict set seen $slice 1
            set column {}
            foreach bit [lsort -integer [dict keys [dict get $slices $slice]]] {
                set member [dict get $slices $slice $bit]
                if {[dict exists $by_name $member]} {
                    lappend column [dict get $by_name $member]
                }
            }
        } else {
            set column [list $inst]
        }
        lassign [centre [lindex $column 0]] x bottom
        lassign [centre [lindex $column end]] - top
        lappend items [list [expr {($x - $core_left) / $stripe}] $bottom $top $column]
    }
    set order {}
    foreach item [lsort -integer -index 0 $items] {
        lassign $item index bottom top column
        if {$index % 2 == 0} {
            dict lappend stripes $index [list $bottom $column]
        } else {
            dict lappend stripes $index [list [expr {-$top}] [lreverse $column]]
        }
    }
    foreach index [lsort -integer [dict keys $stripes]] {
        foreach item [lsort -integer -index 0 [dict get $stripes $index]] {
            lappend order {*}[lindex $item 1]
        }
    }
    return $order
}

# Chains
# The clk flops are cut into seven runs of equal length along the serpentine. The
# serpentine is taken as a ring and turned until no cut falls inside a slice column, so
# that a chain can end on a flop of its own choosing (below) without parting a slice.
proc slice_name {inst} {
    set name [plain_name $inst]
    expr {[dict exists $::slice_of $name] ? [dict get $::slice_of $name] : ""}
}
set chains {}
dict for {clock count} $chains_on {
    set order [serpentine [dict get $flops $clock]]
    set length [llength $order]
    set turn 0
    while {$count > 1} {
        set clean 1
        for {set part 0} {$part < $count} {incr part} {
            set cut [expr {($part * $length / $count + $turn) % $length}]
            set before [slice_name [lindex $order [expr {($cut + $length - 1) % $length}]]]
            if {$before ne "" && $before eq [slice_name [lindex $order $cut]]} {
                set clean 0
                break
            }
        }
        if {$clean} {
            break
        }
        if {[incr turn] == $length} {
            error "scan_stitch: every cut of the $clock flops parts a slice column"
        }
    }
    set order [concat [lrange $order $turn end] [lrange $order 0 [expr {$turn - 1}]]]
    puts "scan_stitch: the $clock serpentine is turned by $turn flops"
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $length / $count}]
        set last [expr {($part + 1) * $length / $count - 1}]
        lappend chains [list $clock [lrange $order $first $last]]
    }
}

# Each chain starts at the end nearer its scan_in pin.
proc pin_centre {port} {
    set box [lindex [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBoxes] 0]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
set stitched {}
set index 0
foreach chain $chains {
    lassign $chain clock members
    set pin [pin_centre "scan_in\[$index\]"]
    if {[distance $pin [centre [lindex $members end]]] < [distance $pin [centre [lindex $members 0]]]} {
        set members [lreverse $members]
    }
    lappend stitched [list $clock $members]
    incr index
}

# Chain ends
# The first and last flops of a chain are port registers for scan_in and scan_out, and
# sign-off holds port registers to 30 ps of the mean clock arrival. A bank's branch
# arrives about 40 ps late at SS, so each chain starts and ends on the nearest flop of the
# ungated root branch that is not part of a slice column.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
proc ungated {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {![llength [$net getBTerms]]} {
        set driver [net_driver $net]
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 1
}
proc chain_end_candidate {inst} {
    expr {![dict exists $::slice_of [plain_name $inst]] && [ungated $inst]}
}
proc nearest_candidate {members target skip} {
    set best ""
    set best_distance ""
    set point [centre $target]
    foreach inst $members {
        if {$inst eq $skip || ![chain_end_candidate $inst]} {
            continue
        }
        set length [distance $point [centre $inst]]
        if {$best eq "" || $length < $best_distance} {
            set best $inst
            set best_distance $length
        }
    }
    if {$best eq ""} {
        error "scan_stitch: no ungated flop to end a chain on"
    }
    return $best
}
set ends_moved 0
set chains $stitched
set stitched {}
foreach chain $chains {
    lassign $chain clock members
    set last [lindex $members end]
    if {![chain_end_candidate $last]} {
        set last [nearest_candidate $members $last ""]
        set members [lsearch -all -inline -not -exact $members $last]
        lappend members $last
        incr ends_moved
    }
    set first [lindex $members 0]
    if {![chain_end_candidate $first]} {
        set first [nearest_candidate $members $first $last]
        set members [linsert [lsearch -all -inline -not -exact $members $first] 0 $first]
        incr ends_moved
    }
    lappend stitched [list $clock $members]
}
puts "scan_stitch: $ends_moved chain ends moved onto the root branch"

# Port buffers
# The RTL ties scan_out low through one buffer a bit. Each buffer now takes the last
# flop's QN, and the tie cell goes once nothing else uses it. Each scan_in gets a buffer
# of its own beside its pin.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
proc place_near {inst point} {
    lassign $point x y
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set index 0
set ties {}
foreach chain $stitched {
    lassign $chain clock members

    set port_net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
    set net [odb::dbNet_create $block "scan_in_buffered_$index"]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    place_near $buffer [pin_centre "scan_in\[$index\]"]

    foreach inst $members {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [[$inst findITerm QN] getNet]
    }

    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set buffer [net_driver $out_net]
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "scan_stitch: scan_out\[$index\] has no buffer"
    }
    set input [$buffer findITerm A]
    set tie [$input getNet]
    $input disconnect
    $input connect $net
    place_near $buffer [pin_centre "scan_out\[$index\]"]
    dict set ties [$tie getName] $tie
    incr index
}
dict for {name tie} $ties {
    if {[llength [$tie getITerms]] == 1 && ![llength [$tie getBTerms]]} {
        set cell [net_driver $tie]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $tie
    }
}

detailed_placement
check_placement
estimate_parasitics -placement

# Chain record for the shift simulation
# Every link goes from QN to SI, so each flop holds the bit it took from scan_in
# inverted once for each flop ahead of it, and scan_out gives the last flop's QN.
set file [open $build_dir/scan_chains.tsv w]
puts $file "chain\tposition\tclock\tregister\tslice\tx_um\ty_um"
set index 0
foreach chain $stitched {
    lassign $chain clock members
    set position 0
    foreach inst $members {
        set name [plain_name $inst]
        lassign [centre $inst] x y
        set slice [expr {[dict exists $slice_of $name] ? [dict get $slice_of $name] : "-"}]
        puts $file [join [list $index $position $clock $name $slice [um $x] [um $y]] \t]
        incr position
    }
    puts [format "scan_stitch: chain %d on %s, %d flops" $index $clock [llength $members]]
    incr index
}
close $file

# The scan enable tree, which placement repair built of buffers and inverters
set buffers 0
set depth 0
set nets [list [$block findNet scan_en]]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                lappend next [[$inst findITerm Y] getNet]
                incr buffers
            }
        }
    }
    if {[llength $next]} {
        incr depth
    }
    set nets $next
}
puts "scan_stitch: scan_en drives its flops through $buffers buffers, at most $depth deep"

save_stage scan_stitch
