# Placement: global, electrical repair, detailed
source [file join [file dirname [info script]] setup.tcl]
open_stage slices

set_routing_layers -signal M2-M7 -clock M4-M7

# Port buffers
# Every switching port gets a buffer of its own, so that the neighbour sees one
# small load or driver and the port paths are timed through a known cell.
buffer_ports -inputs -outputs

# The fixed slices stay put; the rest fills in around them at the planned density.
global_placement -timing_driven -density 0.68
estimate_parasitics -placement

# The scan enable's tree ended 5% over the slew limit at SE pins after routing,
# so placement repair keeps a margin on slew and capacitance.
repair_design_free_test -slew_margin 20 -cap_margin 20
detailed_placement
estimate_parasitics -placement

# Setup repair ahead of the clock tree, so the worst paths left are the RTL's to fix
repair_timing -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Slow corner, 5% derates and uncertainty as the constraints give them, ideal clocks
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build_dir/place.timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/place.drv.rpt

save_stage place
write_def $build_dir/place.def
