# Recovery: threshold voltage and drive strength taken back where slack is to spare
#
# Sourced by flow/route.tcl (drive strength, on global routes, before the detailed route)
# and flow/eco.tcl (threshold voltage, on extracted wires, after the last repair). Each
# round changes every candidate cell whose worst setup slack, over all loaded scenes,
# is at least the round's threshold; then every path under the margin that runs through
# a changed cell gets that cell back, until no such path is left. A cell is a candidate
# if it is combinational, off the clock network and the test inputs' trees, not a port
# buffer, and timed.
#   replace_cell       changes a cell's master, in place (same pins, same footprint for a
#                      threshold voltage, smaller for a drive strength)
#   report_checks      lists the paths under the margin in the setup scenes
#   report_check_types lists slew and capacitance misses after a change (a slower or
#                      smaller cell drives its net more slowly)

# Next slower flavour, or ""
proc recover_slower {master} {
    if {[regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base vt]} {
        return ${base}_ASAP7_75t_[dict get {SL L L R} $vt]
    }
    return ""
}

# Next smaller drive strength of the same function and flavour, or ""; the cells that
# repair may not use (xp and x1p drives) are left out here too.
proc recover_smaller {master} {
    if {![info exists ::recover_drives]} {
        set ::recover_drives {}
        foreach lib [[ord::get_db] getLibs] {
            foreach m [$lib getMasters] {
                set name [$m getName]
                if {[regexp {^([A-Za-z0-9]+?)x(\d+)(f?)_ASAP7_75t_(\w+)$} $name -> base drive f vt]} {
                    dict lappend ::recover_drives "$base/$f/$vt" [list $drive $name [expr {[$m getWidth]}]]
                }
            }
        }
    }
    if {![regexp {^([A-Za-z0-9]+?)x(\d+)(f?)_ASAP7_75t_(\w+)$} $master -> base drive f vt]} {
        return ""
    }
    set best ""
    set best_drive 0
    foreach entry [dict get $::recover_drives "$base/$f/$vt"] {
        lassign $entry d name width
        if {$d < $drive && $d > $best_drive && [get_lib_cells -quiet */$name] ne ""} {
            set best $name
            set best_drive $d
        }
    }
    if {$best ne "" && [[[ord::get_db] findMaster $best] getWidth] >= [[[ord::get_db] findMaster $master] getWidth]} {
        return ""
    }
    return $best
}

# The buffer trees of the test inputs. Both modes hold scan_en and test_mode constant
# by case analysis, so the timer gives these cells no slack and no slew; run 18 took
# them as cells with slack to spare, and sign-off then found 1,479 scan-enable pins over
# the slew limit at SS. They are walked from the ports through buffers and inverters.
proc recover_test_trees {} {
    set block [ord::get_db_block]
    set trees {}
    set nets {}
    foreach port {scan_en test_mode} {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "recover: no net on port $port"
        }
        lappend nets [$bterm getNet]
    }
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || [dict exists $trees [$inst getName]]} {
                continue
            }
            if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                dict set trees [$inst getName] 1
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return $trees
}

proc recover_candidates {} {
    if {![info exists ::recover_test_cells]} {
        set ::recover_test_cells [recover_test_trees]
        puts "recover: [dict size $::recover_test_cells] cells in the test inputs' trees stay as they are"
    }
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::recover_test_cells [$inst getName]]} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|DECAP|TAPCELL|SDF|DFF|DHL|DLL|ICG|TIE)} $master]
            || [regexp {^(input|output|port_buffer)\d*$} [$inst getName]]} {
            continue
        }
        set clock 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set clock 1
                break
            }
        }
        if {!$clock} {
            lappend cells $inst
        }
    }
    return $cells
}

# Worst setup slack through a cell's outputs
proc recover_cell_slack {inst} {
    set worst ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
            if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
                set worst $slack
            }
        }
    }
    return $worst
}

# Slowest transition at a cell's outputs
# A smaller cell drives its net more slowly, and the routes that follow can be longer
# than the global routes it was judged on: in run 15 cells sized down where their nets
# stood near the limit left 253 pins over it after detailed routing. Only cells whose
# outputs switch within half the limit (320 ps, the kit's default) are sized down.
set recover_slew_limit 320.0
set recover_slew_share 0.5
proc recover_output_slew {inst} {
    set worst 0.0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set slew [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slew_max]
            if {$slew ne "" && $slew > $worst} {
                set worst $slew
            }
        }
    }
    return $worst
}

# Instances on the paths under the margin in the given scenes
proc recover_paths_under {margin scenes} {
    set insts {}
    foreach scene $scenes {
        with_output_to_variable text [list report_checks -scenes $scene -path_delay max -slack_max $margin \
            -group_path_count 5000 -endpoint_path_count 2 -format full]
        foreach line [split $text \n] {
            if {[regexp {^\s+[-\d.]+\s+[-\d.]+\s+[v^]\s+(\S+)/\S+ \(} $line -> name]} {
                dict set insts [string map {\\ {}} $name] 1
            }
        }
    }
    return $insts
}

# Cells that may have caused a slew or capacitance miss: for each pin over its limit,
# the driver of its net and the cells up to three stages before it, since a slower cell
# passes a slower transition on to the cells it drives.
proc recover_driver_of {pin} {
    foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
        if {[get_property $other direction] eq "output"} {
            return [get_cells -of_objects $other]
        }
    }
    return ""
}
proc recover_electrical_misses {} {
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
    set insts {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)/(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name pin]} {
            continue
        }
        set pin_obj [get_pins -quiet "$name/$pin"]
        if {$pin_obj eq ""} {
            error "recover: no pin $name/$pin from the limit report"
        }
        set cells [list [get_cells -of_objects $pin_obj]]
        set driver [recover_driver_of $pin_obj]
        set front [expr {$driver eq "" ? {} : [list $driver]}]
        for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
            set next {}
            foreach cell $front {
                lappend cells $cell
                foreach input [get_pins -quiet -of_objects $cell] {
                    if {[get_property $input direction] eq "input"} {
                        set up [recover_driver_of $input]
                        if {$up ne ""} {
                            lappend next $up
                        }
                    }
                }
            }
            set front $next
        }
        foreach cell $cells {
            dict set insts [string map {\\ {}} [get_full_name $cell]] 1
        }
    }
    return $insts
}

# One kind of change (slower or smaller) over rounds of falling thresholds. Returns the
# number of cells changed.
proc recover {kind thresholds margin scenes} {
    set block [ord::get_db_block]
    set changed_total 0
    set electrical_before [dict size [recover_electrical_misses]]
    set under_before [recover_paths_under $margin $scenes]
    set targets {}
    foreach threshold $thresholds {
        # Slacks are all read before any change, so that the timer updates once a round.
        set changes {}
        foreach inst [recover_candidates] {
            set master [[$inst getMaster] getName]
            if {![dict exists $targets $master]} {
                set target [expr {$kind eq "slower" ? [recover_slower $master] : [recover_smaller $master]}]
                if {$target ne "" && [get_lib_cells -quiet */$target] eq ""} {
                    set target ""
                }
                dict set targets $master $target
            }
            set target [dict get $targets $master]
            if {$target eq ""} {
                continue
            }
            set name [string map {\\ {}} [$inst getName]]
            if {[dict exists $under_before $name]} {
                continue
            }
            # A cell that the timer does not time (no slack, or none short of infinity)
            # stays as it is.
            set slack [recover_cell_slack $inst]
            if {$slack eq "" || ![string is double -strict $slack] || $slack < $threshold || $slack > 1e6} {
                continue
            }
            if {$kind eq "smaller" && [recover_output_slew $inst] > $::recover_slew_share * $::recover_slew_limit} {
                continue
            }
            lappend changes $inst $target
        }
        set changed {}
        foreach {inst target} $changes {
            set name [string map {\\ {}} [$inst getName]]
            dict set changed $name [list [[$inst getMaster] getName] $inst]
            replace_cell [get_cells [$inst getName]] [get_lib_cells */$target]
        }
        set tried [dict size $changed]
        for {set pass 0} {$pass < 30} {incr pass} {
            set back {}
            dict for {name -} [recover_paths_under $margin $scenes] {
                if {[dict exists $changed $name]} {
                    lappend back $name
                }
            }
            dict for {name -} [recover_electrical_misses] {
                if {[dict exists $changed $name]} {
                    lappend back $name
                }
            }
            set back [lsort -unique $back]
            if {![llength $back]} {
                break
            }
            foreach name $back {
                lassign [dict get $changed $name] master inst
                replace_cell [get_cells [$inst getName]] [get_lib_cells */$master]
                dict unset changed $name
            }
        }
        if {$pass == 30} {
            error "recover: $kind at $threshold ps still changes paths under $margin ps after 30 passes"
        }
        incr changed_total [dict size $changed]
        puts [format "recover: %s, threshold %3d ps: %6d changed, %5d taken back" $kind $threshold \
            [dict size $changed] [expr {$tried - [dict size $changed]}]]
    }
    set electrical_after [dict size [recover_electrical_misses]]
    if {$electrical_after > $electrical_before} {
        error "recover: $kind left $electrical_after cells at slew or capacitance misses, $electrical_before before"
    }
    return $changed_total
}

# Share of SLVT cells and standard-cell area, as one line for the log
proc recover_report {stage} {
    set cells 0
    set slvt 0
    set area 0.0
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            continue
        }
        incr cells
        incr slvt [string match *_SL [$master getName]]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    puts [format "%s: %d cells, SLVT %d (%.1f%%), cell area %.1f um2" $stage $cells $slvt [expr {100.0 * $slvt / $cells}] $area]
}
