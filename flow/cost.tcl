# Where the routed block's cells, area, leakage and power come from
#
# Reads the routed database (eco.odb), its extraction and the full-load window's pin
# activity (COST_ACTIVITY, written by flow/power.tcl beside its report), and the cell
# lists of the earlier stages (flow/stage_cells.tcl). Writes COST_REPORT:
#   - cells, area, leakage at TT and SS and full-load power at TT by threshold voltage;
#   - the same by the step that put each cell there;
#   - what sizing did to the cells that synthesis put there;
#   - how many setup endpoints lie within 20, 50 and 100 ps of zero at SS.
# Power at TT is the sign-off corner's; leakage is also given at SS, where the
# module's leakage budget binds. Macros are left out: this is the standard cells' cost.

set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$root_dir/build/flow"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set report_file $::env(COST_REPORT)
set activity_file $::env(COST_ACTIVITY)
set stages {floorplan scan_swap place scan_stitch cts route eco}

foreach stage $stages {
    if {![file exists $build_dir/cost/$stage.cells.tsv]} {
        error "cost: no cell list of stage $stage in $build_dir/cost"
    }
}
if {![file exists $activity_file]} {
    error "cost: no activity file $activity_file"
}

read_db $build_dir/eco.odb
define_corners tt ss
set nldm $platform_dir/lib/NLDM
foreach {corner tag} {tt TT ss SS} {
    foreach vt {LVT RVT SLVT} {
        foreach group {SEQ AO OA INVBUF SIMPLE} {
            read_liberty -corner $corner [lindex [lsort [glob $nldm/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]] 0]
        }
    }
    read_liberty -corner $corner $nldm/fakeram_256x64.lib
    read_liberty -corner $corner $nldm/fakeram7_128x64.lib
}
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "$root_dir/constraints/windermere_func.sdc"}]
foreach corner {tt ss} {
    read_spef -corner $corner $build_dir/eco.spef
}
read_saif -scope windermere_tb/dut $activity_file

set block [ord::get_db_block]
set physical {^(FILLER|DECAP|TAPCELL)}

# Step of each cell: the first stage whose database holds it, then its name
proc read_cells {file} {
    set cells {}
    set source [open $file]
    while {[gets $source line] >= 0} {
        lassign [split $line \t] name master
        if {![regexp $::physical $master]} {
            dict set cells $name $master
        }
    }
    close $source
    return $cells
}
set synth_cells [read_cells $build_dir/cost/floorplan.cells.tsv]
set first_stage {}
set seen $synth_cells
foreach stage [lrange $stages 1 end] {
    set cells [read_cells $build_dir/cost/$stage.cells.tsv]
    dict for {name master} $cells {
        if {![dict exists $seen $name]} {
            dict set first_stage $name $stage
            dict set seen $name $master
        }
    }
}

proc step_of {name master} {
    if {[dict exists $::synth_cells $name]} {
        if {[string match SDF* $master] && ![string match SDF* [dict get $::synth_cells $name]]} {
            return scan
        }
        return synthesis
    }
    if {![dict exists $::first_stage $name]} {
        error "cost: cell $name is in no stage's list"
    }
    set stage [dict get $::first_stage $name]
    if {[regexp {^(hold|shift_hold|port_hold)\d*$} $name]} {
        return "hold repair"
    }
    switch $stage {
        place {
            if {[regexp {^(input|output)\d+$} $name]} {
                return "port buffers"
            }
            return "placement repair"
        }
        scan_stitch {
            return scan
        }
        cts {
            if {[regexp {^clkbuf_|_lift\d+$|_macro$|^enable_clock_delay\d*$} $name]} {
                return "clock tree"
            }
            return "repair after the tree"
        }
        route {
            if {[regexp {^gate_test_enable\d*$} $name]} {
                return scan
            }
            return "global-route repair"
        }
        eco {
            if {[regexp {^port_buffer\d*$} $name]} {
                return "port buffers"
            }
            return "post-route repair"
        }
    }
    error "cost: no step for $name first seen at $stage"
}

proc vt_of {master} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> suffix]} {
        return [dict get {SL SLVT L LVT R RVT} $suffix]
    }
    error "cost: no threshold voltage in $master"
}

set dbu [$block getDbUnitsPerMicron]

# Power of every instance at both corners, from one report each
proc instance_powers {corner} {
    with_output_to_variable text [list report_power -instances [get_cells *] -corner $corner -digits 8]
    set powers {}
    foreach line [split $text \n] {
        if {[regexp {^\s*([-\d.e+]+)\s+([-\d.e+]+)\s+([-\d.e+]+)\s+([-\d.e+]+)\s+(\S+)\s*$} $line -> internal switching leakage total name]} {
            dict set powers [string map {\\ {}} $name] [list $leakage $total]
        }
    }
    if {[dict size $powers] < [llength [get_cells *]]} {
        error "cost: power report at $corner gave [dict size $powers] of [llength [get_cells *]] instances"
    }
    return $powers
}
set power_tt [instance_powers tt]
set power_ss [instance_powers ss]
set rows {}
set sized 0
set synth_area 0.0
set synth_now 0.0
set synth_kept 0
set masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        dict set masters [$master getName] [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp $physical $master]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set area [dict get $masters $master]
    lassign [dict get $power_tt $name] leak_tt total_tt
    lassign [dict get $power_ss $name] leak_ss -
    set step [step_of $name $master]
    set vt [vt_of $master]
    foreach key [list "vt $vt" "step $step" "all all"] {
        foreach {field value} [list cells 1 slvt [expr {$vt eq "SLVT"}] area $area leak_tt $leak_tt leak_ss $leak_ss power_tt $total_tt] {
            dict set rows $key $field [expr {([dict exists $rows $key $field] ? [dict get $rows $key $field] : 0) + $value}]
        }
    }
    if {[dict exists $synth_cells $name]} {
        incr synth_kept
        set synth_area [expr {$synth_area + [dict get $masters [dict get $synth_cells $name]]}]
        set synth_now [expr {$synth_now + $area}]
        if {$master ne [dict get $synth_cells $name]} {
            incr sized
        }
    }
}

set out [open $report_file w]
puts $out "Cost of the routed block's standard cells ($build_dir/eco.odb)"
puts $out "activity $activity_file"
puts $out "power: TT, full-load window; leakage at TT and SS; mW. Macros left out."
set total [dict get $rows "all all"]
proc table {title kind names} {
    upvar out out rows rows total total
    puts $out "\n$title"
    puts $out [format "%-22s %7s %6s %6s %10s %6s %10s %10s %6s %10s %6s" \
        $kind cells share slvt area_um2 share leak_tt_mw leak_ss_mw share power_tt_mw share]
    foreach name [concat $names all] {
        set key [expr {$name eq "all" ? "all all" : "$kind $name"}]
        if {![dict exists $rows $key]} {
            continue
        }
        set row [dict get $rows $key]
        puts $out [format "%-22s %7d %5.1f%% %6d %10.1f %5.1f%% %10.4f %10.4f %5.1f%% %10.3f %5.1f%%" $name \
            [dict get $row cells] [expr {100.0 * [dict get $row cells] / [dict get $total cells]}] \
            [dict get $row slvt] [dict get $row area] [expr {100.0 * [dict get $row area] / [dict get $total area]}] \
            [expr {1e3 * [dict get $row leak_tt]}] [expr {1e3 * [dict get $row leak_ss]}] \
            [expr {100.0 * [dict get $row leak_ss] / [dict get $total leak_ss]}] \
            [expr {1e3 * [dict get $row power_tt]}] [expr {100.0 * [dict get $row power_tt] / [dict get $total power_tt]}]]
    }
}
table "By threshold voltage" vt {LVT RVT SLVT}
table "By step" step {synthesis scan "port buffers" "placement repair" "clock tree" "repair after the tree" \
    "hold repair" "global-route repair" "post-route repair"}
foreach key [dict keys $rows] {
    if {![string match "step *" $key] && ![string match "vt *" $key] && $key ne "all all"} {
        error "cost: row $key left out of the tables"
    }
}
puts $out "\nSynthesis cells still in the block: $synth_kept of [dict size $synth_cells], $sized of them resized"
puts $out [format "their area as synthesized %.1f um2, now %.1f um2" $synth_area $synth_now]

# Setup endpoints near zero at SS
with_output_to_variable text {report_checks -scenes ss -path_delay max -format end -slack_max 100 -group_path_count 1000000 -endpoint_path_count 1}
set slacks {}
foreach line [split $text \n] {
    if {[regexp {^\S+\s+\(?\S*\)?\s+[-\d.]+\s+[-\d.]+\s+(-?[\d.]+) \((?:MET|VIOLATED)\)} $line -> slack]} {
        lappend slacks $slack
    } elseif {[regexp {(MET|VIOLATED)\)\s*$} $line]} {
        error "cost: unread endpoint line: $line"
    }
}
puts $out "\nSetup endpoints at SS (func mode), by slack"
foreach limit {0 20 50 100} {
    set count 0
    foreach slack $slacks {
        if {$slack < $limit} {
            incr count
        }
    }
    puts $out [format "  under %3d ps: %6d" $limit $count]
}
puts $out [format "  worst: %.1f ps" [tcl::mathfunc::min {*}$slacks]]
close $out
puts "cost: report in $report_file"
