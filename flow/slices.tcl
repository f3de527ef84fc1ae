# Bit-slice placement of the keystone datapath registers
source [file join [file dirname [info script]] setup.tcl]
open_stage scan_swap

set block [ord::get_db_block]
set core [$block getCoreArea]

# Row orientation and the cells already fixed in each row (taps and end caps)
set row_orient [dict create {*}[concat {*}[lmap row [$block getRows] {
    list [lindex [$row getOrigin] 1] [$row getOrient]
}]]]
set occupied {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# Registers by slice
# A slice is one column of register bits in bit order, bit 0 at the bottom. Read and tap
# registers give one slice a word. The adder-tree words are wider than a band is tall,
# so each is cut into slices of 32 bits.
set slice_bits 32
set read_slices {}
set tap_slices {}
set tree_slices {}
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[regexp $read_register_regexp $name -> bank bit]} {
        dict set read_slices $bank $bit $inst
    } elseif {[regexp $tap_register_regexp $name -> lane tap bit]} {
        dict set tap_slices $lane $tap $bit $inst
    } elseif {[regexp $tree_register_regexp $name -> lane word bit]} {
        set slice [format "%s.%02d" $word [expr {$bit / $slice_bits}]]
        dict set tree_slices $lane $slice [expr {$bit % $slice_bits}] $inst
    }
}

proc slice_width {bits} {
    set width 0
    dict for {bit inst} $bits {
        set width [expr {max($width, [[$inst getMaster] getWidth])}]
    }
    return $width
}

# A column is free where no fixed cell overlaps it in any of its rows.
proc column_free {x width y rows} {
    set height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
    for {set row 0} {$row < $rows} {incr row} {
        set row_y [expr {$y + $row * $height}]
        if {![dict exists $::occupied $row_y]} {
            continue
        }
        foreach span [dict get $::occupied $row_y] {
            if {[lindex $span 0] < $x + $width && $x < [lindex $span 1]} {
                return 0
            }
        }
    }
    return 1
}

# Places a slice at the first free column from x (in DBU, on a site) in the direction
# given, one row a bit in bit order, records each bit and returns the column's x.
set records {}
proc place_slice {label bits x y step} {
    set width [slice_width $bits]
    set site [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
    set height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
    set rows [dict size $bits]
    set tries 0
    while {![column_free $x $width $y $rows]} {
        set x [expr {$x + $step * $site}]
        if {[incr tries] > 100} {
            error "slices: no free column for $label"
        }
    }
    set row 0
    foreach bit [lsort -integer [dict keys $bits]] {
        set inst [dict get $bits $bit]
        set row_y [expr {$y + $row * $height}]
        incr row
        $inst setOrient [dict get $::row_orient $row_y]
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        lappend ::records [list [plain_name $inst] $label $bit [um $x] [um $row_y]]
        dict lappend ::occupied $row_y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
    }
    return $x
}

proc on_site {microns} {
    set site [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
    set left [[[ord::get_db_block] getCoreArea] xMin]
    expr {$left + round(([dbu $microns] - $left) / double($site)) * $site}
}

# Bank read registers
# Each sits in a column beside its SRAM's rd_out pins, past the halo and the end cap, so
# bit b lies one row per bit up from the SRAM's bottom edge, as the pins run.
set halo_x 0.54
set cap_width [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_L] getWidth]
set stack_bottom {}
set stack_top {}
set inner_right {}
set inner_left {}
foreach inst [$block getInsts] {
    if {![regexp $bank_macro_regexp [plain_name $inst] -> bank]} {
        continue
    }
    set box [$inst getBBox]
    set stack_bottom [expr {$stack_bottom eq "" ? [$box yMin] : min($stack_bottom, [$box yMin])}]
    set stack_top [expr {$stack_top eq "" ? [$box yMax] : max($stack_top, [$box yMax])}]
    if {![dict exists $read_slices $bank]} {
        continue
    }
    set bits [dict get $read_slices $bank]
    if {[$inst getOrient] eq "MY"} {
        set x [expr {[on_site [expr {[um [$box xMax]] + $halo_x}]] + $cap_width}]
        set x [place_slice read_$bank $bits $x [$box yMin] 1]
        dict lappend bank_columns west $x
    } else {
        set x [expr {[on_site [expr {[um [$box xMin]] - $halo_x}]] - $cap_width - [slice_width $bits]}]
        set x [place_slice read_$bank $bits $x [$box yMin] -1]
        dict lappend bank_columns east $x
    }
}

# Spine
# The spine lies between the inner columns' read registers, which are the easternmost of
# the west columns and the westernmost of the east columns.
set spine_left [expr {[tcl::mathfunc::max {*}[dict get $bank_columns west]] + [slice_width [dict get $read_slices 0]]}]
set spine_right [tcl::mathfunc::min {*}[dict get $bank_columns east]]
set margin [dbu 1.0]
set spine_left [expr {$spine_left + $margin}]
set spine_right [expr {$spine_right - $margin}]

# Tap operand band
# Eight columns of 32 bits a lane, lane 0 west of lane 1, centred on the bank stack. The
# columns share the spine evenly, so the K3 logic fits between them.
set columns [expr {8 * [dict size $tap_slices]}]
set column_pitch [expr {($spine_right - $spine_left) / $columns}]
set band_rows 32
set row [[[lindex [$block getRows] 0] getSite] getHeight]
set band_y [expr {($stack_bottom + $stack_top) / 2 - ($band_rows / 2) * $row}]
set band_y [expr {[$core yMin] + (($band_y - [$core yMin]) / $row) * $row}]
proc column_x {column} {
    set x [expr {$::spine_left + $column * $::column_pitch}]
    on_site [um $x]
}
dict for {lane taps} $tap_slices {
    dict for {tap bits} $taps {
        place_slice tap_${lane}_$tap $bits [column_x [expr {$lane * 8 + $tap}]] $band_y 1
    }
}

# Adder-tree bands
# Each lane's tree words fill its half of the band above in name order, eight to a band,
# with ten rows between bands for the logic of the next stage. With four rows the K3
# logic found no room near its registers and the tap paths missed by 60 ps after routing.
set band_gap 10
set next_y [expr {$band_y + ($band_rows + $band_gap) * $row}]
set lane_words {}
dict for {lane words} $tree_slices {
    dict set lane_words $lane [lsort -dictionary [dict keys $words]]
}
set bands 0
dict for {lane words} $lane_words {
    set bands [expr {max($bands, (([llength $words] + 7) / 8))}]
}
for {set band 0} {$band < $bands} {incr band} {
    set tallest 0
    dict for {lane words} $lane_words {
        foreach word [lrange $words [expr {$band * 8}] [expr {$band * 8 + 7}]] {
            set bits [dict get $tree_slices $lane $word]
            set tallest [expr {max($tallest, [dict size $bits])}]
        }
    }
    dict for {lane words} $lane_words {
        set column [expr {$lane * 8}]
        foreach word [lrange $words [expr {$band * 8}] [expr {$band * 8 + 7}]] {
            place_slice tree_${lane}_$word [dict get $tree_slices $lane $word] [column_x $column] $next_y 1
            incr column
        }
    }
    set next_y [expr {$next_y + ($tallest + $band_gap) * $row}]
}

# Record for the slice check
set file [open $build_dir/slices.tsv w]
puts $file "register\tslice\tbit\tx_um\ty_um"
foreach record $records {
    puts $file [join $record \t]
}
close $file
puts "slices: [llength $records] registers in [llength [lsort -unique [lmap record $records {lindex $record 1}]]] columns"

save_stage slices
