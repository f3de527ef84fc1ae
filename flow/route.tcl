# Routing: global, detailed, fill, and timing on extracted wires
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
open_stage cts both

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# Global route
# The stage stops here on overflow (demand over the real track count), since no
# -allow_congestion is given. The platform's
# 25% reserve on every layer sent nets in the spine round detours up to five times their
# length, which cost 180 ps at SS. With 10% the detailed router still closes.
set_global_routing_layer_adjustment M2-M7 0.10
global_route -congestion_report_file $build_dir/route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_scenes global_route

# Repair on the global routes
global_route -start_incremental

# Scan enable at the branch gates
# The tree builder moves each bank's gate beside its bank, away from the scan enable's
# tree, and repair leaves the gates' test pins alone, so four of them ended over the slew
# limit at SS. Each gate gets a buffer of its own in front of that pin, and repair then
# sees an ordinary net up to the buffer.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_R"} {
        continue
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins "[$inst getName]/SE"] \
        -buffer_name gate_test_enable -net_name gate_test_enable
}

repair_design_free_test -slew_margin 10 -cap_margin 10
repair_timing -setup
repair_timing -hold -hold_margin 5 {*}$::hold_setup_args

# Drive strength recovery
# Repair sizes cells up for the paths it works on and leaves them so when later repairs
# or a better placement give those paths slack. Here, on global routes and before any
# detailed wire exists, each cell whose paths keep 25 ps beyond the threshold takes the
# next smaller drive of its kind (flow/recover.tcl). The margin of 25 ps covers the step
# to extracted wires (up to 15 ps in earlier runs) and leaves the post-route repair
# nothing new to do. A smaller cell fits where the larger stood.
source $flow_dir/recover.tcl
recover_report route_before_recovery
recover smaller {150 100 70 50} 25 {slow}
recover_report route_after_recovery
repair_timing -hold -hold_margin 5 {*}$::hold_setup_args
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/route.congestion.rpt
estimate_parasitics -global_routing
report_scenes global_route_repaired

# Detailed route
detailed_route -output_drc $build_dir/route.drc.rpt -verbose 1

# ASAP7 has no antenna rules, so this must find nothing.
check_antennas -report_file $build_dir/route.antenna.rpt

# Fill
# Each threshold voltage has its own implant, so each needs fillers of its own flavour.
filler_placement {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
global_connect
check_placement

# The database and the DEF are written before extraction, which drops the router's patches.
save_stage route
write_def $build_dir/final.def

# Timing on extracted wires
read_extraction route
report_scenes route
report_hold_buffers route
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_clock_skew -digits 1
report_branches $build_dir/route.branches.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build_dir/route.timing.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build_dir/route.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/route.drv.rpt
report_design_area
