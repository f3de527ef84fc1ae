# Macro placement: four bank columns with the datapath spine between the inner two
source [file join [file dirname [info script]] setup.tcl]
open_stage floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]

# Column widths
# A channel keeps 14.04 um of rows between its halos, the least that still gets taps. The
# spine holds both inner columns' read registers, the tap crossbar and the lane datapaths.
set bank_master [[ord::get_db] findMaster fakeram_256x64]
set coef_master [[ord::get_db] findMaster fakeram7_128x64]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set coef_height [um [$coef_master getHeight]]
set halo_x 0.54
set halo_y 0.60
set channel [expr {14.04 + 2 * $halo_x}]
set spine 36.0

# Columns from the east edge, where the outer-east banks sit flush
# The SRAM pins lie on the cell's west edge, so the west columns are mirrored (MY) to
# face the spine or their channel.
set x(outer_east) [expr {$core_right - $bank_width}]
set x(inner_east) [expr {$x(outer_east) - $channel - $bank_width}]
set x(inner_west) [expr {$x(inner_east) - $spine - $bank_width}]
set x(outer_west) [expr {$x(inner_west) - $channel - $bank_width}]
array set orientation {outer_west MY inner_west MY inner_east R0 outer_east R0}
if {$x(outer_west) - $core_left < 14.04} {
    error "macros: the core is too narrow for the west strip ([format %.2f [expr {$x(outer_west) - $core_left}]] um)"
}

# Rows in tiers
# A pitch of 43.2 um is a whole number of rows (0.27 um) and of M4 tracks (0.048 um), so
# every bank's pins land on track. The 1.2 um gaps lose their rows to the halos.
set tier_pitch 43.2

# Bank slots
# Chirp j is written to bank j mod 16, and one output chirp reads nine consecutive banks.
# Bank k goes to tier k / 4 and to the column k mod 4 in the order below, so every read
# window takes two or three banks from each column and the crossbar load is even.
set column_order {inner_west inner_east outer_west outer_east}
proc bank_slot {k} {
    list [lindex $::column_order [expr {$k % 4}]] [expr {$k / 4}]
}

# FIRM is the database's fixed state, and DEF writes it as FIXED.
proc place_fixed {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

set banks 0
set coefs 0
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[regexp $bank_macro_regexp $name -> k]} {
        lassign [bank_slot $k] column tier
        place_fixed $inst $x($column) [expr {$core_bottom + $tier * $tier_pitch}] $orientation($column)
        incr banks
    } elseif {[regexp $coef_macro_regexp $name -> lane pair]} {
        # Each lane's pair sits over its inner column, at the top of the spine. The two
        # halves stand 2.16 um apart (8 rows, 45 M4 tracks): abutted, the upper half's
        # lowest read pin lies too near the lower half's obstruction for the router.
        set column [expr {$lane == 0 ? "inner_west" : "inner_east"}]
        set y [expr {$core_bottom + 4 * $tier_pitch + 2.16 + $pair * ($coef_height + 2.16)}]
        place_fixed $inst $x($column) $y $orientation($column)
        incr coefs
    }
}
if {$banks != 16 || $coefs != 4} {
    error "macros: found $banks window banks and $coefs coefficient macros, expected 16 and 4"
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
        error "macros: [$inst getName] has no slot"
    }
}

# Rows stop at the halos
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

save_stage macros
