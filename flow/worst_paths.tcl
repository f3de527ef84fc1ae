# Worst setup or hold paths of the routed block at one corner, by class and limiter

set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$root_dir/build/flow"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# One corner a session, since with both loaded the reports mix their delays
set corner $::env(PATHS_CORNER)
set check [expr {[info exists ::env(PATHS_CHECK)] ? $::env(PATHS_CHECK) : [dict get {SS setup FF hold} $corner]}]
set kind [dict get {setup max hold min} $check]
set spef_file [expr {[info exists ::env(PATHS_SPEF)] ? $::env(PATHS_SPEF) : "$build_dir/eco.spef"}]
set out_dir [expr {[info exists ::env(PATHS_DIR)] ? $::env(PATHS_DIR) : $build_dir}]
set count [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 10}]
file mkdir $out_dir

# Routed block and the corner's libraries
read_db $build_dir/eco.odb
set nldm $platform_dir/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ AO OA INVBUF SIMPLE} {
        read_liberty [lindex [lsort [glob $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
}
read_liberty $nldm/fakeram_256x64.lib
read_liberty $nldm/fakeram7_128x64.lib

# Parasitics ahead of the constraints
# The constraints time the ports from the register nearest the mean clock arrival, and
# pick it from the arrivals on the wires read by then.
read_spef $spef_file
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "$root_dir/constraints/windermere_func.sdc"}]

# Timer settings of the layout tool where its defaults differ from the sign-off timer's
if {[info exists ::env(TIMING_HOOK)]} {
    source $::env(TIMING_HOOK)
}

proc ps {seconds} {
    expr {$seconds * 1e12}
}

proc db_pin {pin} {
    if {[$pin is_top_level_port]} {
        return ""
    }
    sta::sta_to_db_pin $pin
}

proc on_macro {pin} {
    set iterm [db_pin $pin]
    expr {$iterm ne "" && [[[$iterm getInst] getMaster] isBlock]}
}

proc instance_name {pin} {
    if {[$pin is_top_level_port]} {
        return [get_full_name $pin]
    }
    get_full_name [$pin instance]
}

proc pin_xy {pin} {
    if {[$pin is_top_level_port]} {
        set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lrange [[db_pin $pin] getAvgXY] 1 2
}

proc distance_um {from to} {
    lassign [pin_xy $from] x1 y1
    lassign [pin_xy $to] x2 y2
    set per_um [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double(abs($x1 - $x2) + abs($y1 - $y2)) / $per_um}
}

# Classes, first match wins
proc path_classes {start finish} {
    set start_name [instance_name $start]
    set end_name [instance_name $finish]
    set end_pin [get_full_name $finish]
    set classes {}
    if {[$start is_top_level_port] || [$finish is_top_level_port]} {
        lappend classes port
    }
    set end_iterm [db_pin $finish]
    if {[string match {*.enable_q$*} $end_name] || [string match {u_keystone.u_ctrl.*_enable_q*} $end_name]
        || ($end_iterm ne "" && [string match ICG* [[[$end_iterm getInst] getMaster] getName]]
            && [[$end_iterm getMTerm] getName] eq "ENA")} {
        lappend classes "gate enable"
    }
    foreach name [list $start_name $end_name] {
        if {[string match {u_spectral.*u_cordic*} $name]} {
            lappend classes CORDIC
            break
        }
    }
    foreach name [list $start_name $end_name] {
        if {[regexp {^u_keystone\..*(tap_q|u_crossbar|tree_k)} $name]} {
            lappend classes "tap band"
            break
        }
    }
    if {[on_macro $start] || [on_macro $finish]} {
        lappend classes SRAM
    }
    if {![llength $classes]} {
        lappend classes other
    }
    return $classes
}

# Clock and port figures from the path's own report
proc report_figures {end} {
    with_output_to_variable text {sta::report_path_end $end}
    set latencies [regexp -all -inline {\s(-?[\d.]+)\s+-?[\d.]+\s+clock network delay} $text]
    if {[llength $latencies] != 4} {
        error "worst paths: no clock network delays in the report of [get_full_name [$end pin]]"
    }
    set figures [dict create launch [lindex $latencies 1] capture [lindex $latencies 3] external 0 crpr 0]
    if {[regexp {\s(-?[\d.]+)\s+-?[\d.]+ [v^]? ?(?:input|output) external delay} $text -> external]} {
        dict set figures external [expr {abs($external)}]
    }
    if {[regexp {\s(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism} $text -> crpr]} {
        dict set figures crpr $crpr
    }
    dict set figures text $text
    return $figures
}

# Data path by cells and wires, and what limits it
proc path_row {end check} {
    set points [$end points]
    set start [[lindex $points 0] pin]
    set finish [$end pin]
    set figures [report_figures $end]

    set cells 0
    set hold_buffers 0
    set hold_ps 0.0
    set cell_ps 0.0
    set wire_ps 0.0
    set longest_ps 0.0
    set longest_um 0.0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        set delay [ps [expr {[$to arrival] - [$from arrival]}]]
        set from_pin [$from pin]
        set to_pin [$to pin]
        if {![$from_pin is_top_level_port] && ![$to_pin is_top_level_port]
            && [$from_pin instance] eq [$to_pin instance]} {
            incr cells
            set cell_ps [expr {$cell_ps + $delay}]
            if {[string match hold* [get_full_name [$to_pin instance]]]} {
                incr hold_buffers
                set hold_ps [expr {$hold_ps + $delay}]
            }
        } else {
            set wire_ps [expr {$wire_ps + $delay}]
            if {$delay > $longest_ps} {
                set longest_ps $delay
                set longest_um [distance_um $from_pin $to_pin]
            }
        }
    }

    # The first arc (clock to output) starts at the launching clock pin.
    set launch [dict get $figures launch]
    set capture [dict get $figures capture]
    set crpr [dict get $figures crpr]
    set external [dict get $figures external]
    set first_ps [expr {[$start is_top_level_port] ? 0.0 : [ps [[lindex $points 0] arrival]] - $launch}]
    set skew [expr {$capture - $launch + $crpr}]
    set data_ps [expr {$cell_ps + $wire_ps}]
    set logic [expr {$cells - $hold_buffers}]

    # Limiters, the main one first
    set limits {}
    if {[on_macro $start]} {
        lappend limits [format "SRAM clock-to-output %.0f ps" $first_ps]
    }
    if {[$start is_top_level_port]} {
        lappend limits [format "port budget %.0f ps in" $external]
    } elseif {[$finish is_top_level_port]} {
        lappend limits [format "port budget %.0f ps out" $external]
    }
    if {$check eq "setup"} {
        if {$wire_ps > 0.3 * $data_ps} {
            lappend limits [format "wire/distance %.0f ps, %.0f um" $wire_ps $longest_um]
        } elseif {![llength $limits]} {
            lappend limits [format "logic depth %d cells" $logic]
        }
        if {$skew < -15} {
            lappend limits [format "clock skew %.0f ps" $skew]
        }
        if {$hold_buffers} {
            lappend limits [format "hold buffer %.0f ps" $hold_ps]
        }
    } else {
        if {$hold_buffers} {
            lappend limits [format "hold buffer %d cells, %.0f ps" $hold_buffers $hold_ps]
        }
        if {$skew > 15} {
            lappend limits [format "clock skew +%.0f ps" $skew]
        }
        if {![llength $limits] && $cells == 0 && [string match */SI [get_full_name $finish]]} {
            lappend limits [format "scan hop, clock-to-output %.0f ps" $first_ps]
        } elseif {![llength $limits]} {
            lappend limits [format "short path %d cells, %.0f ps" $logic [expr {$first_ps + $data_ps}]]
        }
    }
    set limiter [join $limits ", "]

    set classes [path_classes $start $finish]
    dict create slack [ps [$end slack]] class [lindex $classes 0] also [join [lrange $classes 1 end] +] \
        limiter $limiter start [get_full_name $start] end [get_full_name $finish] \
        cells $cells hold_buffers $hold_buffers cell_ps $cell_ps wire_ps $wire_ps longest_um $longest_um \
        first_ps $first_ps external_ps $external launch_ps $launch capture_ps $capture skew_ps $skew \
        text [dict get $figures text]
}

# Worst paths, one for each endpoint instance
set ends [find_timing_paths -path_delay $kind -group_path_count [expr {10 * $count}] \
    -endpoint_path_count 1 -sort_by_slack]
set rows {}
set seen {}
foreach end $ends {
    set owner [instance_name [$end pin]]
    if {[dict exists $seen $owner]} {
        continue
    }
    dict set seen $owner 1
    lappend rows [path_row $end $check]
    if {[llength $rows] == $count} {
        break
    }
}
if {[llength $rows] < $count} {
    error "worst paths: only [llength $rows] $check paths at $corner"
}

# Tab-separated table, readable table and the paths in full
set base $out_dir/worst_${check}_$corner
set columns {slack class also limiter start end cells hold_buffers cell_ps wire_ps longest_um
    first_ps external_ps launch_ps capture_ps skew_ps}
set tsv [open $base.tsv w]
puts $tsv [join [concat rank $columns] \t]
set table [open $base.rpt w]
puts $table "Worst $check paths at $corner, [file tail $spef_file], [file tail $build_dir]"
puts $table "Skew is the capture minus the launch clock arrival, after reconvergence pessimism.\n"
puts $table [format "%-4s %8s %-11s %-12s %-58s %-64s %s" rank slack_ps class also limiter startpoint endpoint]
set paths [open $base.paths w]
set rank 0
foreach row $rows {
    incr rank
    set values [lmap column $columns {
        set value [dict get $row $column]
        expr {[string is double -strict $value] && ![string is integer -strict $value] ? [format %.1f $value] : $value}
    }]
    puts $tsv [join [concat $rank $values] \t]
    puts $table [format "%-4d %8.1f %-11s %-12s %-58s %-64s %s" $rank [dict get $row slack] [dict get $row class] \
        [dict get $row also] [dict get $row limiter] [dict get $row start] [dict get $row end]]
    puts $paths "Rank $rank\n[dict get $row text]"
}
close $tsv
close $table
close $paths
puts "worst paths: $check at $corner, [format %.1f [dict get [lindex $rows 0] slack]] ps, $base.rpt"
