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

clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_skew 30 -no_gate_clones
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

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc -mode func $sdc_file
estimate_parasitics -placement

# Repair at both corners
# The hold margin covers the step from estimated to extracted wires.
repair_timing -setup
repair_timing -hold -hold_margin 10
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
