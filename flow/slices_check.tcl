# Slice check: every scripted register within one site of its place, each slice one column
source [file join [file dirname [info script]] setup.tcl]

set input [expr {[info exists ::env(CHECK_INPUT)] ? $::env(CHECK_INPUT) : "$build_dir/place.odb"}]
set record [expr {[info exists ::env(SLICES_RECORD)] ? $::env(SLICES_RECORD) : "$build_dir/slices.tsv"}]
if {[file extension $input] eq ".def"} {
    read_physical_libraries
    read_def $input
} else {
    read_db $input
}

set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

set insts {}
foreach inst [$block getInsts] {
    dict set insts [plain_name $inst] $inst
}

set file [open $record]
gets $file
set slices {}
set failures 0
set registers 0
while {[gets $file line] >= 0} {
    lassign [split $line \t] name slice bit x y
    incr registers
    if {![dict exists $insts $name]} {
        puts "FAIL $name is missing"
        incr failures
        continue
    }
    set inst [dict get $insts $name]
    lassign [$inst getLocation] at_x at_y
    if {abs($at_x - [dbu $x]) > $site_width || abs($at_y - [dbu $y]) > $row_height} {
        puts "FAIL $name is at ([um $at_x], [um $at_y]), scripted at ($x, $y)"
        incr failures
    }
    dict set slices $slice $bit [list $at_x $at_y]
}
close $file
if {!$registers} {
    puts "FAIL $record holds no register"
    exit 1
}

# One column a slice: the same x, and one row a bit upwards in bit order
dict for {slice bits} $slices {
    set order [lsort -integer [dict keys $bits]]
    lassign [dict get $bits [lindex $order 0]] first_x first_y
    set row 0
    foreach bit $order {
        lassign [dict get $bits $bit] x y
        if {$x != $first_x || $y != $first_y + $row * $row_height} {
            puts "FAIL slice $slice bit $bit breaks its column at ([um $x], [um $y])"
            incr failures
            break
        }
        incr row
    }
}

puts "slices_check: $registers registers in [dict size $slices] slices, $failures failures"
if {$failures} {
    exit 1
}
