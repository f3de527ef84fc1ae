# Saturation events: functional ECO on release 1.1's routed database
set eco_dir [file dirname [file normalize [info script]]]
source [file join [file dirname [file dirname $eco_dir]] flow setup.tcl]
set ::clock_tree_built 1

# Release 1.1's routed database, read as its own post-route stage reads it
set start $::env(ECO_START)
set eco_build $build_dir
set build_dir [file dirname $start]
open_stage [file rootname [file tail $start]] both
set build_dir $eco_build
read_shift_mode
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.10
report_scenes saturation_start

proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

proc inst_location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Fillers and decaps
# They leave for the ECO and come back, under their own names, wherever the new cells
# left their sites free.
set fillers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
        lappend fillers [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
}
puts "saturation: [llength $fillers] fillers and decaps recorded and taken out"

# Released cells are locked
set released_status {}
foreach inst [$block getInsts] {
    dict set released_status [$inst getName] [$inst getPlacementStatus]
}
foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
        $inst setPlacementStatus LOCKED
    }
}
global_route -start_incremental

# New cells
# cones.py lists each new register and its D cone, with the net at each edge of the copy:
# a released register's output, an input port's buffer, or a clock to be taken from the
# tree once the register is placed.
set new_cells {}
set tap_targets {}
set new_registers {}
set clock_roots {}
set cell_index 0

# Taps
# The copy reads each released net through a buffer of its own placed beside the net's
# driver, so that a released path sees one more pin and no long wire.
set taps {}
proc tap {net} {
    if {[dict exists $::taps [$net getName]]} {
        return [dict get $::taps [$net getName]]
    }
    set block [ord::get_db_block]
    set index [dict size $::taps]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] saturation_tap_$index]
    set output [odb::dbNet_create $block saturation_net_tap_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lappend ::new_cells $buffer
    dict set ::tap_targets saturation_tap_$index [inst_location [[net_driver $net] getInst]]
    dict set ::taps [$net getName] $output
    return $output
}

proc edge_net {ref} {
    set block [ord::get_db_block]
    if {[llength $ref] == 1} {
        set net [$block findNet $ref]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $ref]
        }
        return $net
    }
    lassign $ref kind name pin
    switch $kind {
        register {
            set inst [$block findInst [escaped $name]]
            if {$inst eq "NULL"} {
                error "saturation: register $name is not in the database"
            }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                error "saturation: $name/$pin has no net"
            }
            return [tap $net]
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "saturation: no port $name"
            }
            foreach iterm [[$bterm getNet] getITerms] {
                if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
                    return [tap [[[$iterm getInst] findITerm Y] getNet]]
                }
            }
            error "saturation: port $name has no buffer"
        }
        default {
            error "saturation: cannot connect $ref"
        }
    }
}

proc eco_cell {role name master connections} {
    set block [ord::get_db_block]
    if {$role eq "register"} {
        if {![regexp $::synchronizer_regexp $name]} {
            set master [scan_twin $master]
        }
        set inst_name [escaped $name]
        lappend ::new_registers $inst_name
    } else {
        set inst_name saturation_cell_$::cell_index
        incr ::cell_index
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $inst_name]
    if {$inst eq "NULL"} {
        error "saturation: cannot create $inst_name ($master)"
    }
    lappend ::new_cells $inst
    foreach {pin ref} $connections {
        if {[lindex $ref 0] eq "clock"} {
            dict set ::clock_roots $inst_name [lindex $ref 1]
            continue
        }
        [$inst findITerm $pin] connect [edge_net $ref]
    }
}

source $::env(ECO_CONES)
puts "saturation: [llength $new_registers] registers, [dict size $taps] taps and [expr {[llength $new_cells] - [llength $new_registers] - [dict size $taps]}] cone cells added"

# irq
# irq_q's D takes an OR of its released cone and the enabled bits 8:7, read from the D
# nets of the new EVENTS and IRQ_ENABLE registers, whose synchronous reset is already in
# them. irq thus stays a single register.
proc d_net {register} {
    [[[ord::get_db_block] findInst [escaped $register]] findITerm D] getNet
}
set irq_d [[$block findInst [escaped {u_host.u_registers.irq_q$_DFF_P_}]] findITerm D]
set released [$irq_d getNet]
set terms [odb::dbInst_create $block [[ord::get_db] findMaster AO22x1_ASAP7_75t_R] saturation_cell_$cell_index]
incr cell_index
set gate [odb::dbInst_create $block [[ord::get_db] findMaster OR2x2_ASAP7_75t_R] saturation_cell_$cell_index]
incr cell_index
set high [odb::dbNet_create $block saturation_net_irq_high]
set joined [odb::dbNet_create $block saturation_net_irq_joined]
[$terms findITerm A1] connect [d_net {u_host.u_registers.events_q[7]$_DFF_P_}]
[$terms findITerm A2] connect [d_net {u_host.u_registers.irq_enable_q[7]$_DFF_P_}]
[$terms findITerm B1] connect [d_net {u_host.u_registers.events_q[8]$_DFF_P_}]
[$terms findITerm B2] connect [d_net {u_host.u_registers.irq_enable_q[8]$_DFF_P_}]
[$terms findITerm Y] connect $high
[$gate findITerm A] connect $released
[$gate findITerm B] connect $high
[$gate findITerm Y] connect $joined
$irq_d disconnect
$irq_d connect $joined
lappend new_cells $terms $gate

# Read data bits 8:7
# ahb_hrdata[8:7] take the OR of the released register and the new one, ahead of the
# port buffer, so that the released inverter behind each register keeps its load.
foreach {port register} {
    ahb_hrdata[7] {u_host.u_slave.rdata_high_q[0]$_SDFFE_PP0P_}
    ahb_hrdata[8] {u_host.u_slave.rdata_high_q[1]$_SDFFE_PP0P_}
} {
    set buffer_input [[net_driver [[$block findBTerm $port] getNet]] getInst]
    set buffer_input [$buffer_input findITerm A]
    set released [$buffer_input getNet]
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] saturation_cell_$cell_index]
    incr cell_index
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster OR2x2_ASAP7_75t_R] saturation_cell_$cell_index]
    incr cell_index
    set high [odb::dbNet_create $block saturation_net_port_${cell_index}_high]
    set joined [odb::dbNet_create $block saturation_net_port_${cell_index}_joined]
    [$inverter findITerm A] connect [[[$block findInst [escaped $register]] findITerm QN] getNet]
    [$inverter findITerm Y] connect $high
    [$gate findITerm A] connect $released
    [$gate findITerm B] connect $high
    [$gate findITerm Y] connect $joined
    $buffer_input disconnect
    $buffer_input connect $joined
    lappend new_cells $inverter $gate
}

# Placement targets
# Each new cell goes to the mean of the drivers of the released nets that it reads and
# of its new neighbours, found in a few rounds from the edges of the copy inwards.
# Clock, scan enable and scan input come after placement.
set new_names {}
foreach inst $new_cells {
    dict set new_names [$inst getName] 1
}
set anchors {}
set neighbours {}
foreach inst $new_cells {
    set name [$inst getName]
    set points {}
    set others {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            set other_name [$other_inst getName]
            if {$other_name eq $name} {
                continue
            }
            if {[dict exists $new_names $other_name]} {
                lappend others $other_inst
            } elseif {[$other isOutputSignal] || [$iterm isOutputSignal]} {
                lappend points [inst_location $other_inst]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [[lindex [$bterm getBPins] 0] getBBox]
            lappend points [list [$box xMin] [$box yMin]]
        }
    }
    dict set anchors $name $points
    dict set neighbours $name $others
}
set targets $tap_targets
for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_cells {
        set name [$inst getName]
        if {[dict exists $tap_targets $name]} {
            continue
        }
        set points [dict get $anchors $name]
        foreach other [dict get $neighbours $name] {
            if {[dict exists $targets [$other getName]]} {
                lappend points [dict get $targets [$other getName]]
            }
        }
        if {[llength $points]} {
            set x 0
            set y 0
            foreach point $points {
                set x [expr {$x + [lindex $point 0]}]
                set y [expr {$y + [lindex $point 1]}]
            }
            dict set targets $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
        }
    }
}
foreach inst $new_cells {
    if {![dict exists $targets [$inst getName]]} {
        error "saturation: no place found for [$inst getName]"
    }
    lassign [dict get $targets [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}
detailed_placement
set moved_far 0
foreach inst $new_cells {
    set far [expr {[distance [inst_location $inst] [dict get $targets [$inst getName]]] / 1000.0}]
    if {$far > 20} {
        puts "saturation: [$inst getName] placed [format %.1f $far] um from its target"
        incr moved_far
    }
}
puts "saturation: [llength $new_cells] cells placed, $moved_far more than 20 um from their targets"

# Clock tree leaves
# Leaf nets under each root, walking down through the tree's buffers and stopping at
# clock gates. A leaf net drives register clock pins.
proc tree_leaves {root_net} {
    set leaves {}
    set pending [list $root_net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|CKBUF|HB)} $master] && [[$iterm getMTerm] getName] eq "A"} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} $master]} {
                incr sinks
            }
        }
        if {$sinks >= 4} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc root_net {root} {
    set block [ord::get_db_block]
    lassign $root kind name
    if {$kind eq "port"} {
        return [[$block findBTerm $name] getNet]
    }
    set gate [$block findInst [escaped $name]]
    if {$gate eq "NULL"} {
        error "saturation: no clock gate $name"
    }
    return [[$gate findITerm GCLK] getNet]
}

proc leaf_centre {net} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [inst_location [$iterm getInst]] sink_x sink_y
            set x [expr {$x + $sink_x}]
            set y [expr {$y + $sink_y}]
            incr count
        }
    }
    list [expr {$x / $count}] [expr {$y / $count}]
}

set leaf_cache {}
dict for {name root} $clock_roots {
    if {![dict exists $leaf_cache $root]} {
        set leaves {}
        foreach net [tree_leaves [root_net $root]] {
            lappend leaves [list $net [leaf_centre $net]]
        }
        if {![llength $leaves]} {
            error "saturation: no leaf under $root"
        }
        dict set leaf_cache $root $leaves
    }
    set inst [$block findInst $name]
    set here [inst_location $inst]
    set best ""
    foreach leaf [dict get $leaf_cache $root] {
        set gap [distance $here [lindex $leaf 1]]
        if {$best eq "" || $gap < $best_gap} {
            set best [lindex $leaf 0]
            set best_gap $gap
        }
    }
    [$inst findITerm CLK] connect $best
    puts [format "saturation: %s clocked from %s, %.1f um from its sinks' centre" $name [$best getName] [expr {$best_gap / 1000.0}]]
}

# Clock port above a register, through the tree's buffers and clock gates
proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            error "saturation: clock of [$inst getName] has no driver"
        }
        set source [$driver getInst]
        set pin [expr {[regexp {^ICG} [[$source getMaster] getName]] ? "CLK" : "A"}]
        set net [[$source findITerm $pin] getNet]
    }
}

# Scan chains, walked from each scan output back to its scan input
proc chain_walk {chain} {
    set block [ord::get_db_block]
    set flops {}
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set start [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {$net ne $start} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            error "saturation: chain $chain stops at [$net getName]"
        }
        set inst [$driver getInst]
        if {[is_scan_flop $inst]} {
            set flops [linsert $flops 0 $inst]
            set net [[$inst findITerm SI] getNet]
        } else {
            set net [[$inst findITerm A] getNet]
        }
    }
    return $flops
}

# Scan
# Each new scan flop goes into the chain link ahead of the nearest released scan flop on
# its own clock leaf (else of the same clock), so that the link's clock skew stays small,
# and takes that flop's scan enable net. Slice registers are passed over, since a slice's
# bits stay next to each other on their chain, and no clk chain takes more than twelve
# new flops, since the clk chains (1,817 flops each) stay within 1% of each other.
set slice_registers {}
set file [open $::env(ECO_SLICES)]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line \t] register slice
    dict set slice_registers [escaped $register] $slice
}
close $file
set chain_of {}
for {set chain 0} {$chain < 8} {incr chain} {
    foreach inst [chain_walk $chain] {
        dict set chain_of [$inst getName] $chain
    }
}
set chain_flops {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[is_scan_flop $inst] && ![dict exists $new_names $name] && ![dict exists $slice_registers $name]} {
        dict lappend chain_flops [clock_of $inst] [list $inst [inst_location $inst]]
    }
}
set added {0 0 0 0 0 0 0 0}
set stitched 0
foreach name $new_registers {
    set flop [$block findInst $name]
    if {![is_scan_flop $flop]} {
        continue
    }
    set clock [clock_of $flop]
    set leaf [[$flop findITerm CLK] getNet]
    set here [inst_location $flop]
    set best ""
    foreach candidate [dict get $chain_flops $clock] {
        set candidate_flop [lindex $candidate 0]
        set chain [dict get $chain_of [$candidate_flop getName]]
        if {$clock eq "clk" && [lindex $added $chain] >= 12} {
            continue
        }
        set other_leaf [expr {[[$candidate_flop findITerm CLK] getNet] ne $leaf}]
        set gap [distance $here [lindex $candidate 1]]
        if {$best eq "" || $other_leaf < $best_other || ($other_leaf == $best_other && $gap < $best_gap)} {
            set best $candidate_flop
            set best_gap $gap
            set best_other $other_leaf
            set best_chain $chain
        }
    }
    set link [$best findITerm SI]
    set feed [$link getNet]
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block saturation_net_scan_$stitched]
        [$flop findITerm QN] connect $output
    }
    [$flop findITerm SI] connect $feed
    [$flop findITerm SE] connect [[$best findITerm SE] getNet]
    $link disconnect
    $link connect $output
    lset added $best_chain [expr {[lindex $added $best_chain] + 1}]
    dict set chain_of $name $best_chain
    incr stitched
    puts [format "saturation: %s stitched ahead of %s on chain %d (%s), %.1f um away" $name [$best getName] \
        $best_chain $clock [expr {$best_gap / 1000.0}]]
}
puts "saturation: new flops on chains 0 to 7: $added"
puts "saturation: $stitched scan flops stitched"

# Routing of the touched nets
proc reroute {} {
    global_route -end_incremental -congestion_report_file $::build_dir/saturation.congestion.rpt
    detailed_route -output_drc $::build_dir/saturation.drc.rpt -verbose 1
}
reroute
read_extraction saturation
report_scenes saturation_routed

# Local repair
# Hold ends under 10 ps whose pin is on a new cell, or whose net a new cell
# drives (the chain links into released flops), get a buffer before the pin, up to four
# deep. Released cells are neither sized nor buffered.
proc new_cell {inst} {
    dict exists $::new_names [$inst getName]
}
proc touched_hold_pins {margin} {
    set block [ord::get_db_block]
    set pins {}
    foreach scene $::scenes {
        with_output_to_variable text [list report_checks -scenes $scene -path_delay min -slack_max $margin \
            -group_path_count 2000 -format end]
        foreach line [split $text \n] {
            if {![regexp {^(\S+)\s+\(\S+\)\s+[-\d.]+\s+[-\d.]+\s+(-?[\d.]+) \((?:MET|VIOLATED)\)} $line -> pin slack]} {
                if {[regexp {\((?:MET|VIOLATED)\)\s*$} $line]} {
                    error "saturation: unread hold line: $line"
                }
                continue
            }
            set iterm [$block findITerm [escaped $pin]]
            if {$iterm eq "NULL"} {
                continue
            }
            set driver [net_driver [$iterm getNet]]
            if {[new_cell [$iterm getInst]] || ($driver ne "" && [new_cell [$driver getInst]])} {
                dict set pins $pin 1
            }
        }
    }
    dict keys $pins
}
set padded 0
for {set round 0} {$round < 4} {incr round} {
    set pins [touched_hold_pins 10]
    puts "saturation: hold round $round, [llength $pins] ends under 10 ps: $pins"
    if {![llength $pins]} {
        break
    }
    global_route -start_incremental
    foreach inst [$block getInsts] {
        if {[new_cell $inst]} {
            $inst setPlacementStatus PLACED
        }
    }
    foreach pin $pins {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin] \
            -buffer_name saturation_hold -net_name saturation_hold
        incr padded
    }
    foreach inst [$block getInsts] {
        if {[string match saturation_hold* [$inst getName]]} {
            dict set new_names [$inst getName] 1
        }
    }
    detailed_placement
    reroute
    read_extraction saturation
}
puts "saturation: $padded hold buffers"
check_antennas -report_file $build_dir/saturation.antenna.rpt

# Fillers back
# Each recorded filler or decap whose sites stayed free is placed again under its own
# name; the rest are listed, and new fillers close the gaps.
proc restore_fillers {} {
    set block [ord::get_db_block]
    set taken {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set row [$box yMin]
        dict lappend taken $row [list [$box xMin] [$box xMax]]
    }
    set kept 0
    set gone {}
    foreach filler $::fillers {
        lassign $filler name master x y orient
        set width [[[ord::get_db] findMaster $master] getWidth]
        set free 1
        if {[dict exists $taken $y]} {
            foreach span [dict get $taken $y] {
                if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
                    set free 0
                    break
                }
            }
        }
        if {$free} {
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr kept
        } else {
            lappend gone $name
        }
    }
    return [list $kept $gone]
}
lassign [restore_fillers] kept gone
puts "saturation: $kept fillers and decaps back in place, [llength $gone] gave way"
set file [open $build_dir/saturation.removed.txt w]
puts $file [join $gone \n]
close $file
filler_placement {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}

# Released cells return to their own status
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $released_status $name]} {
        $inst setPlacementStatus [dict get $released_status $name]
    }
}
global_connect
check_placement

save_stage saturation
write_def $build_dir/saturation.def

# Chain table, in the layout's own format
set file [open $build_dir/scan_chains.tsv w]
puts $file "chain\tposition\tclock\tregister\tslice\tx_um\ty_um"
for {set chain 0} {$chain < 8} {incr chain} {
    set position 0
    foreach inst [chain_walk $chain] {
        lassign [inst_location $inst] x y
        set slice [expr {[dict exists $slice_registers [$inst getName]] ? [dict get $slice_registers [$inst getName]] : "-"}]
        puts $file [join [list $chain $position [clock_of $inst] [plain_name $inst] $slice [um $x] [um $y]] \t]
        incr position
    }
}
close $file

# Post-route netlist, without the cells that have no function
set physical_masters {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
        dict set physical_masters $master 1
    }
}
write_verilog -remove_cells [dict keys $physical_masters] $build_dir/saturation.v

# Reports
read_extraction saturation
report_scenes saturation
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build_dir/saturation.timing.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build_dir/saturation.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/saturation.drv.rpt

# Worst paths through the new cells, at SS in setup and at FF in hold
set new_pins {}
foreach inst [$block getInsts] {
    if {[new_cell $inst]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend new_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
}
report_checks -scenes slow -path_delay max -through $new_pins -group_path_count 5 -format end > $build_dir/saturation.new_setup.rpt
report_checks -scenes fast -path_delay min -through $new_pins -group_path_count 5 -format end > $build_dir/saturation.new_hold.rpt
report_design_area
