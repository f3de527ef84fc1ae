# Clock trees for clk and hclk, the early macro branch, and repair at both corners
source [file join [file dirname [info script]] setup.tcl]
open_stage scan_stitch both

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# The platform's clock wire value is an average over M1 and up. The tree is routed on M4
# to M7, so the estimate takes M5's, which has under half the resistance.
set_wire_rc -clock -layer M5

# Branch gates at the root
# The root sits below the clk pin at the height of the core centre. The branch gates (the
# ICGx1 in each clock_gate wrapper) start there, and the tree builder then moves each
# bank's gate towards its bank. Held at the root (FIRM), the SRAM branches grew long and
# their offsets spread from 16 to 88 ps at FF, which cost 744 hold buffers on SRAM inputs.
set core [$block getCoreArea]
set clk_pin [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set root_x [expr {([$clk_pin xMin] + [$clk_pin xMax]) / 2}]
set root_y [expr {([$core yMin] + [$core yMax]) / 2}]
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match *.u_icg [plain_name $inst]]} {
        lappend gates $inst
    }
}
set column 0
foreach gate $gates {
    set x [expr {$root_x + ($column % 5 - 2) * [dbu 1.5]}]
    set y [expr {$root_y + ($column / 5 - 2) * [dbu 0.54]}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr column
}
detailed_placement
puts "cts: [llength $gates] branch gates moved to ([um $root_x], [um $root_y])"

# Macro branch, part one
# The tree builder would balance the SRAMs with the flops. Their clock pins are taken off
# the gated nets here and hung on the gate outputs after the tree is built. A delay buffer
# chain after each of these gates lifts the gate that much higher in the tree, so the
# SRAMs are clocked earlier than their flops by that delay plus the gated subtree. Three
# BUFx4 give about 45 ps at FF and 75 ps at SS. The tree builder must not copy them
# (-no_gate_clones), or they become leaf drivers and the lift is lost.
set macro_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        set net [$pin getNet]
        $pin disconnect
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set macro_gates $inst [$iterm getInst]
            }
        }
    }
}
set lift_cells {BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L}
dict for {macro gate} $macro_gates {
    set net [[$gate findITerm GCLK] getNet]
    lassign [$gate getLocation] x y
    set stage 0
    foreach cell $lift_cells {
        set buffer [insert_buffer -buffer_cell $cell -net $net -location [list [um $x] [um $y]] \
            -buffer_name "[$gate getName]_lift$stage" -net_name "[$net getName]_lift$stage"]
        set net [[$buffer findITerm Y] getNet]
        incr stage
    }
}
detailed_placement

# Leaves aim at 45 ps at the registers at SS. Left to itself the tree builder aims at
# 37.5 ps where rows have room: run 15 built 497 leaf buffers that way, against 345 in
# run 14, whose rows were fuller and whose leaves reached 45 ps. The free part of the
# tree runs in idle, where those leaves raised its power from 1.71 to 2.14 mW. Run 14's
# clock slew at TT was 34 ps in sign-off, against the kit's limit of 60 ps.
# That alone left 108 leaves on the free tree in run 17 for its 1,674 registers, 15 a
# leaf, against 72 in run 14: those registers are spread over the core (stream skids,
# pass controllers, gate enable registers, synchronizers), and the clusters under a
# leaf were bounded by their span rather than by load or slew. A span of up to 120 um
# gave 78 free leaves on run 17's stitched placement (60 um gave 73 and a looser slew aim
# 187), with the tree's skew at 14 ps.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_skew 30 -no_gate_clones -max_slew 45 -sink_clustering_max_diameter 120
report_cts -out_file $build_dir/cts.tree.rpt

# Macro branch, part two
# Each SRAM takes its gate's output through a buffer of its own beside the gate, which
# drives the long wire out to the SRAM.
set macro_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
dict for {macro gate} $macro_gates {
    set name [$gate getName]
    set buffer [odb::dbInst_create $block $macro_buffer "${name}_macro"]
    set net [odb::dbNet_create $block "${name}_macro_clk"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$gate findITerm GCLK] getNet]
    [$buffer findITerm Y] connect $net
    [$macro findITerm clk] connect $net
    lassign [$gate getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
detailed_placement

# Bank gate enable registers: a later clock
# The window banks' gate enable registers (enable_q) end the paths from ks_in_tvalid,
# which arrives 280 ps after the mean clock arrival and fans out over the whole height of
# the core. The tree builder hangs these registers on the leaves that also clock their
# branch gates, a few ps before the mean, and the capture clock's 5% early derate on
# about 320 ps of insertion takes another 16 ps. Each register takes its clock through
# one buffer of its own, about 20 ps later at SS and 13 ps at FF. Sign-off allows
# registers on port paths 5% of the period (35.5 ps) from the mean; in run 19 the latest
# of these registers stood 29.6 ps after it at SS. What it costs: the hold
# slack at their D pins (22 to 84 ps at FF in run 14, hold repair follows) and setup on
# the register's own path to its gate's enable pin (over 250 ps in hand in run 14).
# The 1.6 GHz grade loads these registers from registers alone and sets BANK_ENABLE_DELAY
# to 0: at 625 ps the buffer put them up to 41 ps after the mean, over sign-off's 31.25 ps.
set enable_registers {}
foreach inst [$block getInsts] {
    if {[regexp {^u_keystone\.g_bank\[\d+\]\.u_window\.enable_q} [plain_name $inst]]} {
        lappend enable_registers $inst
    }
}
if {[llength $enable_registers] != 16} {
    error "cts: [llength $enable_registers] window bank enable registers, 16 expected"
}
if {![info exists ::env(BANK_ENABLE_DELAY)] || $::env(BANK_ENABLE_DELAY)} {
    foreach inst $enable_registers {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins "[$inst getName]/CLK"] \
            -buffer_name enable_clock_delay -net_name enable_clock_delay
    }
    detailed_placement
    puts "cts: [llength $enable_registers] bank gate enable registers clocked through a delay buffer"
}

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc -mode func $sdc_file
estimate_parasitics -placement

# Repair at both corners
# The hold margin covers the step from estimated to extracted wires.
repair_timing -setup

# Port paths into the bank gate enable registers
# Repair weighs area against period the same across the block. Where the paths from
# ks_in_tvalid into the enable registers stay under 15 ps, a second repair may change
# only the cells between that port and those registers, at a higher price for period
# (PORT_REPAIR_HOOK), and the block's own setting comes back after it (LAYOUT_HOOK).
proc port_path_slack {port registers} {
    set worst ""
    foreach inst $registers {
        with_output_to_variable text [list report_checks -path_delay max -from [get_ports $port] \
            -to [get_pins "[$inst getName]/D"] -format end]
        foreach {- slack} [regexp -all -inline {\s(-?[\d.]+) \((?:MET|VIOLATED)\)} $text] {
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}
set port_slack [port_path_slack ks_in_tvalid $enable_registers]
puts "cts: ks_in_tvalid to the enable registers after repair: $port_slack ps"
if {$port_slack ne "" && $port_slack < 15 && [info exists ::env(PORT_REPAIR_HOOK)] && $::env(PORT_REPAIR_HOOK) ne ""} {
    set ends [get_pins [lmap inst $enable_registers {string cat [$inst getName] /D}]]
    set fanin {}
    foreach cell [get_fanin -to $ends -flat -only_cells] {
        dict set fanin [get_full_name $cell] 1
    }
    set between {}
    foreach cell [get_fanout -from [get_ports ks_in_tvalid] -flat -only_cells] {
        if {[dict exists $fanin [get_full_name $cell]]} {
            dict set between [get_full_name $cell] 1
        }
    }
    set held {}
    foreach cell [get_cells *] {
        if {![dict exists $between [get_full_name $cell]]} {
            lappend held $cell
        }
    }
    set path_cells [dict keys $between]
    set_dont_touch $held
    source $::env(PORT_REPAIR_HOOK)
    repair_timing -setup -setup_margin 15
    source $::env(LAYOUT_HOOK)
    unset_dont_touch $held
    puts "cts: port path repair on [llength $path_cells] cells: [port_path_slack ks_in_tvalid $enable_registers] ps"
}

repair_timing -hold -hold_margin 10 {*}$::hold_setup_args
detailed_placement
check_placement
estimate_parasitics -placement

# Reports
report_hold_buffers cts
report_branches $build_dir/cts.branches.rpt
report_scenes cts
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build_dir/cts.timing.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build_dir/cts.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/cts.drv.rpt
report_design_area

save_stage cts
