# Scan flops: each plain flop becomes its scan twin
source [file join [file dirname [info script]] setup.tcl]
open_stage taps

# The twins have the same D, CLK and QN pins and add SE and SI. SE goes to scan_en, and
# SI loops back to the flop's own QN until the chains are stitched after placement, so no
# input floats. Synchronizer stages keep their plain flops, because they stay off the chains.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set plain_flops {}
set kept 0
foreach inst [$block getInsts] {
    if {[scan_twin [[$inst getMaster] getName]] eq ""} {
        continue
    }
    if {[regexp $synchronizer_regexp [plain_name $inst]]} {
        incr kept
    } else {
        lappend plain_flops $inst
    }
}

# The database swaps masters only between cells with the same pins, so each flop is
# made anew under its own name and takes over the old one's nets.
foreach inst $plain_flops {
    set name [$inst getName]
    set twin [[ord::get_db] findMaster [scan_twin [[$inst getMaster] getName]]]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    if {![dict exists $nets QN]} {
        set output [odb::dbNet_create $block ${name}_qn]
        [$flop findITerm QN] connect $output
        dict set nets QN $output
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect [dict get $nets QN]
}
set swapped [llength $plain_flops]
puts "scan_swap: $swapped flops swapped, $kept synchronizer flops kept"

global_connect

save_stage scan_swap
