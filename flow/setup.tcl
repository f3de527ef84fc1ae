# Paths, libraries and helpers shared by the layout stages

set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$root_dir/build/flow"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "$root_dir/constraints/windermere_func.sdc"}]
set shift_sdc_file [expr {[info exists ::env(SHIFT_SDC_FILE)] ? $::env(SHIFT_SDC_FILE) : "$root_dir/constraints/windermere_shift.sdc"}]

# Setup slack that hold repair must leave in hand. The grade sets HOLD_SETUP_MARGIN,
# because sign-off read its input ports' setup up to 8 ps worse than the flow (run 23).
set hold_setup_args [expr {[info exists ::env(HOLD_SETUP_MARGIN)] ? [list -setup_margin $::env(HOLD_SETUP_MARGIN)] : {}}]

set_thread_count 6

source $flow_dir/names.tcl

# Slow corner, LVT first
proc read_slow_libraries {} {
    set nldm $::platform_dir/lib/NLDM
    foreach vt {LVT RVT SLVT} {
        foreach group {SEQ AO OA INVBUF SIMPLE} {
            read_liberty [lindex [glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
        }
    }
    read_liberty $nldm/fakeram_256x64.lib
    read_liberty $nldm/fakeram7_128x64.lib
}

# Both corners, for the stages from the clock tree on: SS for setup, FF for hold
proc read_corner_libraries {} {
    define_corners slow fast
    set ::scenes {slow fast}
    set nldm $::platform_dir/lib/NLDM
    foreach {corner tag} {slow SS fast FF} {
        set files {}
        foreach vt {LVT RVT SLVT} {
            foreach group {SEQ AO OA INVBUF SIMPLE} {
                lappend files [lindex [lsort [glob $nldm/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]] 0]
            }
        }
        lappend files $nldm/fakeram_256x64.lib $nldm/fakeram7_128x64.lib
        foreach file $files {
            read_liberty -corner $corner $file
        }
        set ::corner_libraries($corner) $files
    }
}

# Shift mode beside the functional one, in scenes of its own at both corners
proc read_shift_mode {} {
    read_sdc -mode shift $::shift_sdc_file
    foreach corner {slow fast} {
        define_scene shift_$corner -mode shift -liberty $::corner_libraries($corner)
        lappend ::scenes shift_$corner
    }
    set_mode func
}

proc read_physical_libraries {} {
    set lef $::platform_dir/lef
    read_lef $lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $lef/fakeram_256x64.lef
    read_lef $lef/fakeram7_128x64.lef
}

# Cells kept out of repair: flops without a scan twin, latches, scan flops other than
# LVT, clock gates beyond the instantiated ones, and the small xp cells that crowd the
# pins. Repair may size the LVT scan flops, since a tap operand flop at x1 took 150 ps to
# drive its wire into the lane.
proc open_stage {name {corners slow}} {
    read_db $::build_dir/$name.odb
    if {$corners eq "both"} {
        read_corner_libraries
        set mode {-mode func}
    } else {
        read_slow_libraries
        set mode {}
    }
    set_dont_use {
        DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
        SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
        DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
    }
    read_sdc {*}$mode $::sdc_file
    source $::platform_dir/setRC.tcl

    # Settings of the layout tool itself
    if {[info exists ::env(LAYOUT_HOOK)] && $::env(LAYOUT_HOOK) ne ""} {
        source $::env(LAYOUT_HOOK)
    }
}

# Electrical repair with the test inputs free
# Both modes hold scan_en and test_mode by case analysis, and repair passes constant nets by,
# so their trees were left over the slew limit. They switch in test, so repair sees them
# free and the case analysis of the functional mode comes back afterwards.
proc repair_design_free_test {args} {
    set test_ports [get_ports {scan_en test_mode}]
    unset_case_analysis $test_ports
    repair_design {*}$args
    set_case_analysis 0 $test_ports
}

proc save_stage {name} {
    write_db $::build_dir/$name.odb
}

# Scan twin of a plain flop master, or "" where it has none
proc scan_twin {master_name} {
    if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master_name -> edge drive suffix]} {
        return ""
    }
    return SDF${edge}x${drive}_$suffix
}

proc um {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Clock port behind a clock net, through buffers, inverters and clock gates, or ""
proc clock_port {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        foreach pin {CLK A} {
            set input [$driver findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                return [clock_port [$input getNet]]
            }
        }
    }
    return ""
}

proc is_scan_flop {inst} {
    string match SDF* [[$inst getMaster] getName]
}

# Instance name as the RTL writes it; the netlist reader escapes the brackets.
proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

# Clock branches: the sinks of each clock, split at the clock gates, as {branch pins}
proc clock_branches {} {
    set branches {}
    foreach port {clk hclk} {
        set pending [list $port [[ord::get_db_block] findNet $port]]
        while {[llength $pending]} {
            set branch [lindex $pending 0]
            set nets [list [lindex $pending 1]]
            set pending [lrange $pending 2 end]
            while {[llength $nets]} {
                set net [lindex $nets 0]
                set nets [lrange $nets 1 end]
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    set pin [[$iterm getMTerm] getName]
                    if {[$iterm isOutputSignal]} {
                        continue
                    } elseif {[regexp {^(BUF|INV)} $master]} {
                        lappend nets [[$inst findITerm Y] getNet]
                    } elseif {[string match ICG* $master]} {
                        lappend pending [plain_name $inst] [[$inst findITerm GCLK] getNet]
                    } elseif {$pin in {CLK clk}} {
                        dict lappend branches $branch "[plain_name $inst]/$pin"
                    }
                }
            }
        }
    }
    return $branches
}

# Clock arrival at a pin in a scene, midway between early and late
proc clock_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins $pin]]
    if {[regexp {\(\w+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

# Insertion delay and skew of each branch, flops and SRAMs apart, in each scene
proc report_branches {file} {
    set out [open $file w]
    puts $out [format "%-48s %5s %5s %8s %8s %8s %6s %8s" branch scene sinks min_ps mean_ps max_ps skew sram_ps]
    dict for {branch pins} [clock_branches] {
        foreach scene {slow fast} {
            set flops {}
            set macros {}
            foreach pin $pins {
                set time [clock_arrival $pin $scene]
                if {$time eq ""} {
                    continue
                }
                if {[string match */clk $pin]} {
                    lappend macros $time
                } else {
                    lappend flops $time
                }
            }
            if {![llength $flops]} {
                continue
            }
            set low [tcl::mathfunc::min {*}$flops]
            set high [tcl::mathfunc::max {*}$flops]
            set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
            set macro [expr {[llength $macros] ? [format %.1f [lindex $macros 0]] : "-"}]
            puts $out [format "%-48s %5s %5d %8.1f %8.1f %8.1f %6.1f %8s" $branch $scene [llength $flops] $low $mean $high [expr {$high - $low}] $macro]
        }
    }
    close $out
}

# Worst setup and hold slack in each scene, as one line for the log
proc scene_slack {kind scene} {
    with_output_to_variable text [list report_checks -scenes $scene -path_delay $kind -format end -group_path_count 1]
    set worst ""
    foreach {- slack} [regexp -all -inline {\s(-?[\d.]+) \((?:MET|VIOLATED)\)} $text] {
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
proc report_scenes {stage} {
    foreach scene $::scenes {
        puts [format "%s: %s setup %s ps, hold %s ps" $stage $scene [scene_slack max $scene] [scene_slack min $scene]]
    }
}

# Extracted wires for both corners, from the kit's one rule set, through a SPEF file
proc read_extraction {name} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::build_dir/$name.spef
    foreach scene $::scenes {
        read_spef -corner $scene $::build_dir/$name.spef
    }
}

# Scan inputs that miss hold in shift mode
proc shift_hold_misses {} {
    set pins {}
    foreach scene {shift_slow shift_fast} {
        with_output_to_variable text [list report_checks -scenes $scene -path_delay min -slack_max 0 \
            -group_path_count 1000 -format end]
        foreach {- pin} [regexp -all -inline -line {^(\S+)\s+\(\S+\)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
            dict set pins $pin 1
        }
    }
    dict keys $pins
}

# Hold buffers of the repairs (named hold*), in all and on the way into SRAM inputs and
# scan inputs. A buffer counts for a pin where a chain of buffers leads from it to the pin.
proc report_hold_buffers {stage} {
    set block [ord::get_db_block]
    set all 0
    foreach inst [$block getInsts] {
        if {[string match hold* [$inst getName]]} {
            incr all
        }
    }
    foreach kind {macro scan} {
        set buffers {}
        set pins 0
        set padded 0
        foreach inst [$block getInsts] {
            if {$kind eq "macro" && ![[$inst getMaster] isBlock]} {
                continue
            }
            if {$kind eq "scan" && ![is_scan_flop $inst]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"
                    || ($kind eq "macro" && $pin eq "clk") || ($kind eq "scan" && $pin ne "SI")} {
                    continue
                }
                incr pins
                set found 0
                set net [$iterm getNet]
                while {$net ne "NULL"} {
                    set driver ""
                    foreach other [$net getITerms] {
                        if {[$other isOutputSignal]} {
                            set driver [$other getInst]
                        }
                    }
                    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
                        break
                    }
                    if {[string match hold* [$driver getName]]} {
                        dict set buffers [$driver getName] 1
                        set found 1
                    }
                    set net [[$driver findITerm A] getNet]
                }
                incr padded $found
            }
        }
        puts "$stage: [dict size $buffers] hold buffers on $padded of $pins $kind inputs"
    }
    puts "$stage: $all hold buffers in all"
}
