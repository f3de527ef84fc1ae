# Floorplan: outline from the synthesized area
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

# Outline at 1.5:1, long side on the west
set utilization 0.62
set aspect 1.5
set site_width 0.054
set row_height 0.270
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {round(sqrt($core_area / $aspect) / $site_width) * $site_width}]
set core_height [expr {round($core_width * $aspect / $row_height) * $row_height}]

# The margin is a whole number of rows and of M4 tracks, so macros placed on rows are
# also on the M4 pin tracks.
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.3f" \
    $cell_area $macro_area $core_width $core_height \
    [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

save_stage floorplan
