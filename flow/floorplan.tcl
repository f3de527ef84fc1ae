# Floorplan: the frozen outline
source [file join [file dirname [info script]] setup.tcl]

read_physical_libraries
read_slow_libraries
read_verilog $::env(NETLIST)
link_design windermere
read_sdc $sdc_file

# Area to fit
# The flops are counted at the size of their scan twins, which they become right after
# this stage, so the outline already holds the scan area.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [[ord::get_db] findMaster $twin]
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Outline frozen at RTL freeze
# The figures are what 62% utilization at 1.5:1 gave for the frozen RTL (the derivation
# below), written out so that a later synthesis cannot move the outline. The one-lane
# derivative's floorplan script sets its own before it sources this one.
if {![info exists die_width]} {
    set die_width 164.646
    set die_height 244.89
}
set margin 2.16
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.3f" \
    $cell_area $macro_area $core_width $core_height \
    [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Derivation, for comparison only
# At 62% and 1.5:1, rounded to whole sites and rows, this netlist would ask for the
# core printed here. The outline above stays as frozen whatever it says.
set site_width 0.054
set row_height 0.270
set derived_width [expr {round(sqrt(($cell_area + $macro_area) / 0.62 / 1.5) / $site_width) * $site_width}]
set derived_height [expr {round($derived_width * 1.5 / $row_height) * $row_height}]
puts [format "floorplan: 62%% at 1.5:1 would give a core of %.3f x %.3f um" $derived_width $derived_height]

save_stage floorplan
