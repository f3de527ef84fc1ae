# Standard-cell power of the routed block at TT for one window of simulated activity

set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$root_dir/build/flow"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Routed block, TT libraries of all three flavours
read_db $build_dir/eco.odb
set nldm $platform_dir/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ AO OA INVBUF SIMPLE} {
        read_liberty [lindex [lsort [glob $nldm/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]] 0]
    }
}
read_liberty $nldm/fakeram_256x64.lib
read_liberty $nldm/fakeram7_128x64.lib

# The constraints propagate the clocks once this is set.
set ::clock_tree_built 1
read_sdc $root_dir/constraints/windermere_func.sdc
read_spef $build_dir/eco.spef
set block [ord::get_db_block]

# Net activity of the window
# The simulator writes one entry for each net of the netlist and none for the pins of
# the cells, while read_saif annotates pins only. Every entry is therefore copied to
# each pin on its net, in a file of pins beside the report.
set activity_file $::env(POWER_ACTIVITY)
set scope {windermere_tb dut}
set net_activity {}
set duration ""
set timescale ""
set stack {}
set source [open $activity_file]
while {[gets $source line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(DURATION\s+(\d+)\)} $line -> duration]} {
        continue
    }
    if {[regexp {^\(TIMESCALE\s+(\d+\s*\w+)\)} $line -> timescale]} {
        continue
    }
    if {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
        lappend stack $name
    } elseif {$line eq "(NET" || $line eq "(PORT"} {
        lappend stack NET
    } elseif {$line eq ")"} {
        set stack [lrange $stack 0 end-1]
    } elseif {$stack eq [concat $scope NET]
              && [regexp {^\((\S+) (\(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC \d+\))} $line -> name toggles]} {
        dict set net_activity [string map {\\ {}} $name] $toggles
    }
}
close $source
if {$duration eq "" || $timescale ne "1 ps" || ![dict size $net_activity]} {
    error "power: no net activity in ps under [join $scope /] in $activity_file"
}

proc saif_name {name} {
    regsub -all {[^A-Za-z0-9_]} [string map {\\ {}} $name] {\\&}
}

set report_file $::env(POWER_REPORT)
set pin_file [file rootname $report_file].pins.saif
set out [open $pin_file w]
puts $out "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN )\n(DIVIDER / )"
puts $out "(TIMESCALE $timescale)\n(DURATION $duration)"
foreach level $scope {
    puts $out "(INSTANCE $level"
}
puts $out "(NET"
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [dict exists $net_activity [string map {\\ {}} [$net getName]]]} {
        puts $out "([saif_name [$bterm getName]] [dict get $net_activity [string map {\\ {}} [$net getName]]])"
    }
}
puts $out ")"
foreach inst [$block getInsts] {
    set entries {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set key [string map {\\ {}} [$net getName]]
        if {[dict exists $net_activity $key]} {
            lappend entries "([saif_name [[$iterm getMTerm] getName]] [dict get $net_activity $key])"
        }
    }
    if {[llength $entries]} {
        puts $out "(INSTANCE [saif_name [$inst getName]]\n(NET\n[join $entries \n]\n)\n)"
    }
}
puts $out [string repeat ")\n" [expr {[llength $scope] + 1}]]
close $out
read_saif -scope [join $scope /] $pin_file

# Annotation and power by the tool's own groups
proc append_report {text} {
    set report [open $::report_file a]
    puts $report $text
    close $report
}

set report [open $report_file w]
puts $report "activity $activity_file"
puts $report "duration_ns [format %.1f [expr {$duration / 1000.0}]]"
close $report
append_report "\nAnnotation"
report_activity_annotation >> $report_file
append_report "\nPower"
report_power -digits 4 >> $report_file

# Clock branches, split at the gates
# Each branch holds its gate (none for the two roots), the buffers and inverters of its
# tree, and the registers and macros it clocks.
set branch_tree {}
set branch_registers {}
set branch_macros {}
set pending {clk clk hclk hclk}
while {[llength $pending]} {
    set pending [lassign $pending branch net_name]
    set nets [list [$block findNet $net_name]]
    dict lappend branch_tree $branch
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB)} $master]} {
                dict lappend branch_tree $branch $inst
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master]} {
                set gate [string map {\\ {}} [$inst getName]]
                dict lappend branch_tree $gate $inst
                lappend pending $gate [[[$inst findITerm GCLK] getNet] getName]
            } elseif {[[$inst getMaster] isBlock]} {
                dict lappend branch_macros $branch $inst
            } else {
                dict lappend branch_registers $branch $inst
            }
        }
    }
}

# Power of a set of instances, as {internal switching leakage total}
proc group_power {insts} {
    set sums {0 0 0 0}
    if {![llength $insts]} {
        return $sums
    }
    set names {}
    foreach inst $insts {
        lappend names [$inst getName]
    }
    with_output_to_variable text {report_power -instances [get_cells $names] -digits 6}
    foreach line [split $text \n] {
        if {[llength $line] == 5 && [string is double -strict [lindex $line 0]]} {
            set sums [lmap sum $sums value [lrange $line 0 3] {expr {$sum + $value}}]
        }
    }
    return $sums
}

proc group_line {name count sums} {
    format "%-52s %6d %11.4e %11.4e %11.4e %11.4e" $name $count {*}$sums
}

# Power by branch
# The gate's toggle rate is the transitions of its output per clk cycle, so 2.0 is a gate
# that stays open and 0 one that stays closed.
set clock_period_ps [get_property [get_clocks clk] period]
set rows {}
set tree_cells {}
set registers {}
set tree_sums {0 0 0 0}
set register_sums {0 0 0 0}
dict for {branch cells} $branch_tree {
    set rate -
    if {[llength $cells] && [string match ICG* [[[lindex $cells 0] getMaster] getName]]} {
        set gclk [string map {\\ {}} [[[[lindex $cells 0] findITerm GCLK] getNet] getName]]
        if {[dict exists $net_activity $gclk]} {
            regexp {\(TC (\d+)\)} [dict get $net_activity $gclk] -> count
            set rate [format %.3f [expr {double($count) * $clock_period_ps / $duration}]]
        }
    }
    set flops [expr {[dict exists $branch_registers $branch] ? [dict get $branch_registers $branch] : {}}]
    set macros [expr {[dict exists $branch_macros $branch] ? [llength [dict get $branch_macros $branch]] : 0}]
    set tree_power [group_power $cells]
    set register_power [group_power $flops]
    set tree_sums [lmap sum $tree_sums value $tree_power {expr {$sum + $value}}]
    set register_sums [lmap sum $register_sums value $register_power {expr {$sum + $value}}]
    lappend tree_cells {*}$cells
    lappend registers {*}$flops
    lappend rows [list $branch [llength $cells] [llength $flops] $macros $rate \
        [lindex $tree_power 3] [lindex $register_power 3] \
        [expr {[lindex $tree_power 3] + [lindex $register_power 3]}]]
}
set lines [list "\nBranches" [format "%-52s %6s %6s %6s %9s %11s %11s" \
    branch tree flops macros gate_rate tree_W registers_W]]
foreach row [lsort -real -decreasing -index 7 $rows] {
    lappend lines [format "%-52s %6d %6d %6d %9s %11.4e %11.4e" {*}[lrange $row 0 6]]
}
append_report [join $lines \n]

# Registers on the two roots, by module
set modules {}
foreach root {clk hclk} {
    foreach inst [dict get $branch_registers $root] {
        set name [string map {\\ {}} [$inst getName]]
        set module [expr {[string first . $name] < 0 ? "(top)" : [string range $name 0 [expr {[string last . $name] - 1}]]}]
        dict lappend modules "$root $module" $inst
    }
}
set rows {}
dict for {key insts} $modules {
    lappend rows [list {*}$key [llength $insts] [lindex [group_power $insts] 3]]
}
set lines [list "\nUngated registers" [format "%-5s %-52s %6s %11s" clock module flops total_W]]
foreach row [lsort -real -decreasing -index 3 $rows] {
    lappend lines [format "%-5s %-52s %6d %11.4e" {*}$row]
}
append_report [join $lines \n]

# Power by kind of cell
# Registers are the flops and latches on a clock branch, and the rest of the standard
# cells count as combinational.
set others {}
set clocked [dict create]
foreach inst [concat $tree_cells $registers] {
    dict set clocked [$inst getName] 1
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isCore] || [dict exists $clocked [$inst getName]]} {
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    lappend others $inst
}
append_report [join [list "\nGroups" \
    [format "%-52s %6s %11s %11s %11s %11s" group cells internal_W switching_W leakage_W total_W] \
    [group_line clock_network [llength $tree_cells] $tree_sums] \
    [group_line registers [llength $registers] $register_sums] \
    [group_line combinational [llength $others] [group_power $others]]] \n]

# Highest standard cells
append_report "\nHighest"
report_power -instances [get_cells [lmap inst [concat $tree_cells $registers $others] {$inst getName}]] \
    -highest_power_instances 20 -digits 4 >> $report_file
