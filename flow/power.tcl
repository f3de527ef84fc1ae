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
read_sdc [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "$root_dir/constraints/windermere_func.sdc"}]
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

# Power by parts
# The clk root tree splits into the buffers whose nets lead only to branch gates and the
# rest. A combinational cell counts with hclk where every register, macro, gate and output
# that it reaches is on hclk, so the logic between the domains goes with the clk side.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set sink_kinds {}
proc sink_kinds {inst} {
    set name [$inst getName]
    if {[dict exists $::sink_kinds $name]} {
        return [dict get $::sink_kinds $name]
    }
    set kinds {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
            lappend kinds {*}[sink_kinds $load]
        } elseif {[string match ICG* [$master getName]]} {
            lappend kinds gate
        } elseif {[$master isBlock]} {
            lappend kinds macro
        } else {
            lappend kinds register
        }
    }
    set kinds [lsort -unique $kinds]
    dict set ::sink_kinds $name $kinds
    return $kinds
}

set gate_feeders {}
set root_rest {}
set mixed_feeders {}
foreach inst [dict get $branch_tree clk] {
    if {[sink_kinds $inst] eq "gate"} {
        lappend gate_feeders $inst
    } else {
        lappend root_rest $inst
        if {"gate" in [sink_kinds $inst]} {
            lappend mixed_feeders $inst
        }
    }
}

# Combinational cells behind a set of nets, up to registers, macros and ports
set combinational {}
foreach inst $others {
    dict set combinational [$inst getName] 1
}
proc reached_logic {nets} {
    set reached {}
    set seen {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set net [lindex $nets $index]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        set driver [driver_of $net]
        if {$driver eq "" || ![dict exists $::combinational [$driver getName]]} {
            continue
        }
        dict set reached [$driver getName] 1
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    return $reached
}

set end_nets {hclk {} clk {}}
dict for {branch cells} $branch_tree {
    set domain [expr {$branch eq "hclk" ? "hclk" : "clk"}]
    set ends [expr {[dict exists $branch_registers $branch] ? [dict get $branch_registers $branch] : {}}]
    if {[dict exists $branch_macros $branch]} {
        lappend ends {*}[dict get $branch_macros $branch]
    }
    if {$branch ni {clk hclk}} {
        lappend ends [lindex $cells 0]
    }
    foreach inst $ends {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                dict lappend end_nets $domain [$iterm getNet]
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
        set domain [expr {[regexp {^(ahb_|irq$|scan_out\[7\]$)} [$bterm getName]] ? "hclk" : "clk"}]
        dict lappend end_nets $domain [$bterm getNet]
    }
}
set hclk_reached [reached_logic [dict get $end_nets hclk]]
set clk_reached [reached_logic [dict get $end_nets clk]]
set hclk_logic {}
set data_logic {}
set shared 0
foreach inst $others {
    set name [$inst getName]
    if {[dict exists $hclk_reached $name] && ![dict exists $clk_reached $name]} {
        lappend hclk_logic $inst
    } else {
        lappend data_logic $inst
        incr shared [dict exists $hclk_reached $name]
    }
}

set gates {}
set gated_trees {}
set gated_registers {}
dict for {branch cells} $branch_tree {
    if {$branch in {clk hclk}} {
        continue
    }
    lappend gates [lindex $cells 0]
    lappend gated_trees {*}[lrange $cells 1 end]
    if {[dict exists $branch_registers $branch]} {
        lappend gated_registers {*}[dict get $branch_registers $branch]
    }
}

proc add_sums {first second} {
    lmap one $first two $second {expr {$one + $two}}
}

set lines [list "\nParts" [format "%-52s %6s %11s %11s %11s %11s" part cells internal_W switching_W leakage_W total_W]]
set parts_sums {0 0 0 0}
foreach {part members} [list \
    "1 clk root tree" [list "1a to the branch gates" $gate_feeders "1b rest of the tree" $root_rest] \
    "2 clk root registers" [list "" [dict get $branch_registers clk]] \
    "3 hclk domain" [list "3a tree" [dict get $branch_tree hclk] "3b registers" [dict get $branch_registers hclk] \
        "3c logic" $hclk_logic] \
    "4 gated branches" [list "4a gates" $gates "4b trees" $gated_trees "4c registers" $gated_registers] \
    "5 data logic" [list "" $data_logic]] {
    set sums {0 0 0 0}
    set count 0
    set detail {}
    foreach {name insts} $members {
        set power [group_power $insts]
        set sums [add_sums $sums $power]
        incr count [llength $insts]
        if {$name ne ""} {
            lappend detail [group_line "  $name" [llength $insts] $power]
        }
    }
    set parts_sums [add_sums $parts_sums $sums]
    lappend lines [group_line $part $count $sums] {*}$detail
}

# Check against the standard cells of the Power section
with_output_to_variable text {report_power -digits 6}
set cell_sums {0 0 0 0}
set groups 0
foreach line [split $text \n] {
    if {[regexp {^(Sequential|Combinational|Clock)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> - internal switching leakage total]} {
        set cell_sums [add_sums $cell_sums [list $internal $switching $leakage $total]]
        incr groups
    }
}
lappend lines [group_line "sum of the parts" [expr {[llength $tree_cells] + [llength $registers] + [llength $others]}] $parts_sums]
lappend lines [format "%-52s %6s %11.4e %11.4e %11.4e %11.4e" "Power section, standard cells" - {*}$cell_sums]
lappend lines "[llength $mixed_feeders] cells of 1b lead to gates and registers both\
 ([format %.4e [lindex [group_power $mixed_feeders] 3]] W)."
lappend lines "$shared combinational cells reach both domains and count as data logic."
append_report [join $lines \n]
if {$groups != 3 || abs([lindex $parts_sums 3] - [lindex $cell_sums 3]) > 0.001 * [lindex $cell_sums 3]} {
    error "power: the parts add up to [lindex $parts_sums 3] W, the standard cells to [lindex $cell_sums 3] W"
}

# Branch gates: place and clock-tree depth
# Depth counts the buffers and inverters from the clk port, passing through a gate without
# counting it. Distances are Manhattan, between cell centres. Latencies are the rising clk
# arrivals at TT.
set depths {}
proc net_depth {net} {
    set name [$net getName]
    if {[dict exists $::depths $name]} {
        return [dict get $::depths $name]
    }
    if {[llength [$net getBTerms]]} {
        set depth 0
    } else {
        set driver [driver_of $net]
        if {$driver eq ""} {
            error "power: clock net $name has no driver"
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set depth [net_depth [[$driver findITerm CLK] getNet]]
        } else {
            set depth [expr {[net_depth [[$driver findITerm A] getNet]] + 1}]
        }
    }
    dict set ::depths $name $depth
    return $depth
}

set per_um [$block getDbUnitsPerMicron]
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::per_um}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::per_um}]
}
proc manhattan {first second} {
    expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}
proc clock_arrival {iterm} {
    get_property [sta::db_to_sta_pin $iterm] arrival_max_rise
}

set root_buffer [$block findInst clkbuf_0_clk]
if {$root_buffer eq "NULL"} {
    error "power: no clk root buffer clkbuf_0_clk"
}
set root_xy [centre $root_buffer]
set lines [list "\nGate placement" \
    "clk root buffer at [format {%.1f %.1f} {*}$root_xy] um" \
    [format "%-52s %7s %7s %7s %7s %6s %13s %10s %10s %8s %8s" gate x_um y_um root_um flops_um flops \
        spread_um gate_depth flop_depth gate_ps flops_ps]]
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
    set branch [string map {\\ {}} [$gate getName]]
    set flops [dict get $branch_registers $branch]
    set xs {}
    set ys {}
    set flop_depths {}
    set arrival 0.0
    foreach flop $flops {
        lassign [centre $flop] x y
        lappend xs $x
        lappend ys $y
        set clock_pin [$flop findITerm CLK]
        lappend flop_depths [net_depth [$clock_pin getNet]]
        set arrival [expr {$arrival + [clock_arrival $clock_pin]}]
    }
    set centroid [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set gate_xy [centre $gate]
    set clock_pin [$gate findITerm CLK]
    lappend lines [format "%-52s %7.1f %7.1f %7.1f %7.1f %6d %6.0fx%-6.0f %10d %6d-%-3d %8.1f %8.1f" \
        $branch {*}$gate_xy [manhattan $gate_xy $root_xy] [manhattan $gate_xy $centroid] [llength $flops] \
        [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}] \
        [net_depth [$clock_pin getNet]] [tcl::mathfunc::min {*}$flop_depths] [tcl::mathfunc::max {*}$flop_depths] \
        [clock_arrival $clock_pin] [expr {$arrival / [llength $flops]}]]
}
set depth_range {}
set arrival 0.0
foreach flop [dict get $branch_registers clk] {
    set clock_pin [$flop findITerm CLK]
    lappend depth_range [net_depth [$clock_pin getNet]]
    set arrival [expr {$arrival + [clock_arrival $clock_pin]}]
}
lappend lines [format "clk root registers: %d, depth %d-%d, mean arrival %.1f ps" [llength $depth_range] \
    [tcl::mathfunc::min {*}$depth_range] [tcl::mathfunc::max {*}$depth_range] [expr {$arrival / [llength $depth_range]}]]
append_report [join $lines \n]
