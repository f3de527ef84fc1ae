# Floorplan of the one-lane derivative: its own frozen outline
source [file join [file dirname [file dirname [file normalize [info script]]]] setup.tcl]

read_physical_libraries
read_slow_libraries
read_verilog $::env(NETLIST)
link_design windermere
read_sdc $sdc_file

# Area to fit, with each flop at the size of its scan twin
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

# Frozen outline
# 62% of 20,108 um2 (cells with their scan twins and the 18 macros) at 1.5:1 gave this
# core in whole sites and rows; the figures stay fixed whatever a later synthesis gives.
set die_width 151.362
set die_height 224.91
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
set site_width 0.054
set row_height 0.270
set derived_width [expr {round(sqrt(($cell_area + $macro_area) / 0.62 / 1.5) / $site_width) * $site_width}]
set derived_height [expr {round($derived_width * 1.5 / $row_height) * $row_height}]
puts [format "floorplan: 62%% at 1.5:1 would give a core of %.3f x %.3f um" $derived_width $derived_height]

save_stage floorplan
