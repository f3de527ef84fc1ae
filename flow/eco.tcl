# Post-route repair on extracted wires, where misses are left
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
open_stage route both

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.10

# Shift mode is timed here too, for hold on the scan paths.
read_shift_mode
read_extraction route
report_scenes eco_start

# Detailed placement and routing of what an incremental session changed
proc eco_reroute {} {
    detailed_placement
    global_route -end_incremental -congestion_report_file $::build_dir/eco.congestion.rpt
    detailed_route -output_drc $::build_dir/eco.drc.rpt -verbose 1
    check_antennas -report_file $::build_dir/eco.antenna.rpt
    filler_placement {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
    global_connect
    check_placement
}

# Port buffers
# Repair may take out a port's buffer (placement repair removed the one on ks_in_tvalid in
# run 12), so every switching port gets one back here. scan_en and test_mode are held
# constant in both modes, and repair builds scan_en's tree.
proc unbuffered_ports {} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        set net [$bterm getNet]
        if {$name in {clk hclk scan_en test_mode} || [$net isSpecial]} {
            continue
        }
        foreach iterm [$net getITerms] {
            set input [expr {[$bterm getIoType] eq "INPUT"}]
            if {$input == [$iterm isInputSignal]
                && ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                lappend ports $name
                break
            }
        }
    }
    return $ports
}
proc buffer_port {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT"} {
        set loads [lmap iterm [$net getITerms] {
            get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $loads -buffer_name port_buffer -net_name port_buffer
    } else {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_ports $name] -buffer_name port_buffer -net_name port_buffer
    }
}
set bare_ports [unbuffered_ports]
puts "eco: ports without a buffer: [llength $bare_ports] $bare_ports"

set misses [expr {[llength $bare_ports] > 0}]
foreach scene $scenes {
    if {[scene_slack max $scene] < 0 || [scene_slack min $scene] < 0} {
        set misses 1
    }
}

# Faster registers at both ends of setup misses
# The slice registers stand fixed in their columns, so repair neither moves nor resizes
# them (a larger drive is a site wider). At 625 ps the grade's worst paths start at tap
# registers whose outputs run some 30 um to the keystone tree's logic: an SDFHx1 in LVT
# took 153 to 172 ps from clock to output there (run 25, tap_q[1][5][25] into lane 1's
# tree_k3_q, -10.1 ps after repair), and the tree registers that end them take up to
# 37 ps of setup behind a slow edge. The SLVT twin of a register has the same footprint
# and pins, so it needs no new wires. Where ECO_REGISTER_SLVT_MARGIN is set (the grade:
# 30 ps), every register that starts or ends a path with less setup slack than that at
# SS in func mode takes its SLVT twin before the repair; unset, as for the released
# blocks, none does. Hold repair follows, since a faster register's paths are shorter.
proc faster_registers {} {
    if {![info exists ::env(ECO_REGISTER_SLVT_MARGIN)]} {
        return
    }
    set margin $::env(ECO_REGISTER_SLVT_MARGIN)
    set names {}
    foreach path [find_timing_paths -scenes slow -path_delay max -slack_max $margin \
                      -group_path_count 10000 -endpoint_path_count 1] {
        # A port's pin belongs to the top instance, whose name is empty.
        foreach end {startpoint endpoint} {
            set inst [[get_property $path $end] instance]
            if {$inst ne "NULL" && [get_full_name $inst] ne ""} {
                dict set names [get_full_name $inst] 1
            }
        }
    }
    set swapped 0
    foreach name [dict keys $names] {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} {
            error "eco: register $name is not in the database"
        }
        set master [[$inst getMaster] getName]
        if {[regexp {^((?:SDF|DFF)\S+)_ASAP7_75t_(?:L|R)$} $master -> base]} {
            set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
            if {$twin eq "NULL"} {
                error "eco: no SLVT twin of $master"
            }
            $inst swapMaster $twin
            incr swapped
        }
    }
    puts "eco: [dict size $names] cells start or end paths under $margin ps, $swapped registers took their SLVT twin"
    report_scenes eco_registers
}

if {$misses} {
    # The fillers go for the repair and come back after the detailed route. Ports that
    # lost their buffer get it back first, so that repair sees it. The setup
    # margin of 15 ps leaves room for rerouting, which moves the neighbours of every
    # change, and for the sign-off extraction.
    remove_fillers
    global_route -start_incremental
    foreach name [unbuffered_ports] {
        buffer_port $name
    }
    repair_design_free_test -slew_margin 10 -cap_margin 10
    faster_registers
    repair_timing -setup -setup_margin 15
    repair_timing -hold -hold_margin 5 {*}$::hold_setup_args

    # Shift-mode hold is repaired with the rest. The misses there are first flops of a
    # chain in a late branch, fed from a scan_in port that is timed from the mean clock
    # arrival. Any that the repair leaves get buffers before the pin, at most four deep.
    for {set round 0} {$round < 4} {incr round} {
        set pins [shift_hold_misses]
        if {![llength $pins]} {
            break
        }
        foreach pin $pins {
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin] \
                -buffer_name shift_hold -net_name shift_hold
        }
        puts "eco: round $round pads [llength $pins] scan inputs for shift hold"
    }
    eco_reroute
} else {
    puts "eco: no misses, the routed block stands"
}

read_extraction eco
source $flow_dir/recover.tcl
recover_report eco_before_recovery

# Drive strength recovery and port hold, on extracted wires
# Cells whose paths keep 20 ps at SS in both modes take the next smaller drive, as on
# the global routes (flow/route.tcl), where the post-route repair sized them up again or
# the global routes had left too little. The input ports' hold paths at FF get a buffer
# before the register pin where they keep under 12 ps: the sign-off timer has read
# these paths up to 2.3 ps worse than this one (run 14: +10.2 ps here, +7.9 ps there),
# and release 1.0's +7.9 ps is the floor. At 625 ps sign-off read them up to 8 ps worse
# (run 22: ks_in_tdata[0] at +2.1 ps), so the grade sets PORT_HOLD_MARGIN to 20. Hold is
# repaired to 5 ps elsewhere. The changed nets are routed again in one incremental session.
proc port_hold_pins {margin} {
    with_output_to_variable text [list report_checks -scenes fast -path_delay min -from [all_inputs] \
        -slack_max $margin -group_path_count 1000 -format end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+\(\S+\)\s+[-\d.]+\s+[-\d.]+\s+(-?[\d.]+) \((?:MET|VIOLATED)\)} $line -> pin slack]} {
            dict set pins $pin 1
        } elseif {[regexp {\((?:MET|VIOLATED)\)\s*$} $line]} {
            error "eco: unread hold line: $line"
        }
    }
    dict keys $pins
}
remove_fillers
global_route -start_incremental
set sized [recover smaller {150 100 70 50} 20 {slow shift_slow}]
set port_margin [expr {[info exists ::env(PORT_HOLD_MARGIN)] ? $::env(PORT_HOLD_MARGIN) : 12}]
set port_pins [port_hold_pins $port_margin]
puts "eco: $sized cells sized down, [llength $port_pins] port hold ends under $port_margin ps"

# A buffer costs an end's setup up to 50 ps where its driver is weak (run 23's first
# post-route repair: ks_out_tready into the output skid fell to -10.5 ps), so ends with
# less setup slack than that at SS keep their hold as it is.
proc setup_slack_ps {pin} {
    with_output_to_variable text [list report_checks -scenes {slow shift_slow} -path_delay max \
        -to [get_pins $pin] -format end]
    set worst ""
    foreach {- slack} [regexp -all -inline {\s(-?[\d.]+) \((?:MET|VIOLATED)\)} $text] {
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "eco: no setup slack read for $pin"
    }
    return $worst
}
set kept {}
foreach pin $port_pins {
    if {[setup_slack_ps $pin] >= 50} {
        lappend kept $pin
    }
}
puts "eco: [expr {[llength $port_pins] - [llength $kept]}] of them keep their hold, under 50 ps of setup"
set port_pins $kept
foreach pin $port_pins {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin] \
        -buffer_name port_hold -net_name port_hold
}
eco_reroute
read_extraction eco
puts "eco: port hold ends under $port_margin ps after padding: [llength [port_hold_pins $port_margin]]"
report_scenes eco_sized

# Threshold voltage recovery
# On extracted wires every cell whose paths keep 20 ps in setup at SS, in both modes,
# takes the next slower flavour (SLVT to LVT, LVT to RVT), in two passes so that a cell
# may go from SLVT to RVT (flow/recover.tcl). 20 ps is what the post-route repair aims
# at (15 ps) and a little more, since the sign-off timer has read some paths up to 4 ps
# later than this one. A slower cell has the same footprint, so no wire changes; only
# the fillers are placed again to match their neighbours' flavours. A slower cell only
# delays data, so hold can only gain; the check below holds that.
proc worst_hold {} {
    set worst ""
    foreach scene $::scenes {
        set slack [scene_slack min $scene]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
set hold_before [worst_hold]
recover slower {150 100 70 50 35} 20 {slow shift_slow}
recover slower {100 50 35} 20 {slow shift_slow}
recover_report eco_after_recovery
set hold_after [worst_hold]
puts "eco: worst hold $hold_before ps before recovery, $hold_after ps after"
if {$hold_after < $hold_before - 0.5} {
    error "eco: recovery lost hold slack ($hold_before to $hold_after ps)"
}
remove_fillers
filler_placement {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
global_connect
check_placement

# Bank gate enable registers near the mean clock arrival
# Sign-off counts the 16 enable registers as port registers, since ks_out_tready reaches
# them through the keystone reader, and holds them to 5% of the period from the mean
# arrival of the clk registers. The tree may still put one on a slow leaf: in run 32 the
# delay buffers of banks 3 and 7 stood up to 44.7 ps after the mean at SS against
# 35.45 ps allowed, and in run 34 (the grade, with no delay buffers) bank 7's register
# took its clock from a BUFx4 that drove it alone, 41 ps after the mean against 31.25 ps.
# The late clock also gives the register's own D path its slack, 20 ps in run 34, which
# a clock at the mean would take away. So a register within 1 ps of the limit or over it
# keeps its leaf, and the nearest buffer above it that can takes the smallest stronger
# drive of its flavour that brings it 3 ps under the limit. This comes last, so that the
# repairs above see the tree as it was built; only that buffer and its wires change.
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
proc mean_register_arrival {clock scene} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set time [clock_arrival [get_full_name $pin] $scene]
        if {$time ne ""} {
            set total [expr {$total + $time}]
            incr count
        }
    }
    return [expr {$total / $count}]
}
set mean [mean_register_arrival clk slow]
set limit [expr {0.05 * [get_property [get_clocks clk] period]}]
set late {}
foreach inst [$block getInsts] {
    if {[regexp {^u_keystone\.g_bank\[\d+\]\.u_window\.enable_q} [plain_name $inst]]
        && [clock_arrival "[$inst getName]/CLK" slow] - $mean > $limit - 1} {
        lappend late $inst
    }
}
puts [format "eco: %d bank gate enable registers within 1 ps of %.2f ps after the mean clock arrival at SS, or over" \
    [llength $late] $limit]
if {[llength $late]} {
    global_route -start_incremental
    set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
    foreach inst $late {
        set pin "[$inst getName]/CLK"
        set before [expr {[clock_arrival $pin slow] - $mean}]
        if {$before <= $limit - 3} {
            continue
        }
        set net [[$inst findITerm CLK] getNet]
        set done 0
        for {set level 0} {$level < 3 && !$done} {incr level} {
            set driver [clock_driver $net]
            set from [[$driver getMaster] getName]
            if {![regexp {^(BUFx\w+?)(_ASAP7_75t_\w+)$} $from -> size flavour] || [lsearch $sizes $size] < 0} {
                break
            }
            foreach size [lrange $sizes [expr {[lsearch $sizes $size] + 1}] end] {
                replace_cell $driver $size$flavour
                set after [expr {[clock_arrival $pin slow] - $mean}]
                if {$after <= $limit - 3} {
                    set done 1
                    break
                }
            }
            if {$done} {
                puts [format "eco: %s clock buffer %s from %s to %s, %.1f ps after the mean before, %.1f ps after" \
                    [plain_name $inst] [$driver getName] $from $size$flavour $before $after]
            } else {
                replace_cell $driver $from
                set net [[$driver findITerm A] getNet]
            }
        }
        if {!$done} {
            error "eco: no stronger buffer on the clock path of [plain_name $inst] brings it 3 ps under the limit"
        }
    }
    remove_fillers
    eco_reroute
}

save_stage eco
write_def $build_dir/final.def

# Post-route netlist, without the cells that have no function
set physical_masters {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
        dict set physical_masters $master 1
    }
}
write_verilog -remove_cells [dict keys $physical_masters] $build_dir/final.v

read_extraction eco
report_scenes eco
report_hold_buffers eco
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_clock_skew -digits 1
report_branches $build_dir/eco.branches.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build_dir/eco.timing.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build_dir/eco.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/eco.drv.rpt
report_design_area
