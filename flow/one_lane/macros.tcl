# Macro placement of the one-lane derivative: four bank columns around the lane's spine
source [file join [file dirname [file dirname [file normalize [info script]]]] setup.tcl]
open_stage floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]

# Column widths
# The spine holds the inner banks' read registers, the crossbar and the one keystone
# lane: eight tap columns of 32 bits and the adder-tree bands above them. A channel keeps
# 14.04 um of rows between its halos, the least that still gets taps.
set bank_master [[ord::get_db] findMaster fakeram_256x64]
set bank_width [um [$bank_master getWidth]]
set halo_x 0.54
set halo_y 0.60
set channel [expr {14.04 + 2 * $halo_x}]
set spine 24.0

# Columns from the east edge
# SRAM pins lie on the cell's west edge, so the west columns are mirrored (MY) to face
# the spine or their channel. What is left west of the outer-west column is the strip
# for the stream skids, the writer, the output buffer and the spectral lane.
set x(outer_east) [expr {$core_right - $bank_width}]
set x(inner_east) [expr {$x(outer_east) - $channel - $bank_width}]
set x(inner_west) [expr {$x(inner_east) - $spine - $bank_width}]
set x(outer_west) [expr {$x(inner_west) - $channel - $bank_width}]
array set orientation {outer_west MY inner_west MY inner_east R0 outer_east R0}
set strip [expr {$x(outer_west) - $core_left}]
if {$strip < 20.0} {
    error "macros: the west strip is [format %.2f $strip] um, less than 20 um"
}
puts [format "macros: west strip %.2f um, spine %.2f um" $strip $spine]

# Tiers
# A pitch of 43.2 um is a whole number of rows (0.27 um) and of M4 tracks (0.048 um), so
# every bank's pins land on track.
set tier_pitch 43.2

# Bank slots
# Chirp j goes to bank j mod 16, and each issue of the lane reads nine consecutive banks.
# Bank k goes to tier k / 4 and to column k mod 4 in this order, so every read window
# takes two or three banks from each column.
set column_order {inner_west inner_east outer_west outer_east}
proc bank_slot {k} {
    list [lindex $::column_order [expr {$k % 4}]] [expr {$k / 4}]
}

proc place_fixed {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# Coefficient macros
# Half 0 holds taps 0 to 3 and half 1 taps 4 to 7. They sit over the inner columns just
# above the bank stack, both facing the top of the spine, where the tap band's west half
# takes taps 0 to 3 and its east half taps 4 to 7. The 2.16 um gap to the bank below is
# 8 rows and 45 M4 tracks.
set coef_column {0 inner_west 1 inner_east}
set coef_y [expr {$core_bottom + 4 * $tier_pitch + 2.16}]

set banks 0
set coefs 0
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[regexp $bank_macro_regexp $name -> k]} {
        lassign [bank_slot $k] column tier
        place_fixed $inst $x($column) [expr {$core_bottom + $tier * $tier_pitch}] $orientation($column)
        incr banks
    } elseif {[regexp $coef_macro_regexp $name -> lane half]} {
        set column [dict get $coef_column $half]
        place_fixed $inst $x($column) $coef_y $orientation($column)
        incr coefs
    }
}
if {$banks != 16 || $coefs != 2} {
    error "macros: found $banks window banks and $coefs coefficient macros, expected 16 and 2"
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
        error "macros: [$inst getName] has no slot"
    }
}

# Rows stop at the halos
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

save_stage macros
