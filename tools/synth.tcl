# Synthesis of windermere at the slow corner
# Usage: gatesyn tools/synth.tcl OUT_DIR SOURCE...

set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]
if {$out_dir eq "" || ![llength $sources]} {
    error "usage: gatesyn tools/synth.tcl OUT_DIR SOURCE..."
}
file mkdir $out_dir
set root [file dirname [file dirname [file normalize [info script]]]]
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# A fixed thread count keeps the netlist the same from run to run.
set_thread_count 6

# Libraries
# LVT comes first, so flops, clock gates and the time unit come from it. The SRAM
# views come last.
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ AO OA INVBUF SIMPLE} {
        read_liberty [lindex [glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
    }
}
read_liberty $nldm/fakeram_256x64.lib
read_liberty $nldm/fakeram7_128x64.lib

# Cells barred
# Every flop must have a scan twin for the swap after the floorplan: DFFHQN goes to SDFH
# and DFFLQN to SDFL. DFFHQx4 and DFFLQx4 have Q outputs and no twin, and the latches
# have none. Scan flops are put in by the layout, so synthesis gets none. Flops are LVT
# only, like the clock tree. The small xp and x1p cells crowd the pins.
set_dont_use {
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
    SDF*_ASAP7_75t_* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
    DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
}

# Sources, at the lane count of LANES in the environment (2 by default)
set lanes 2
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} {
    set lanes $::env(LANES)
}
read_rtl -top windermere -parameter LANES=$lanes {*}$sources

# Registers stay as written, with their own polarity, so that the sign-off register check
# and equivalence can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design windermere

# Clock gates that the RTL instantiates stay, also those always enabled.
set clock_gates [get_cells -hierarchical -quiet -filter {ref_name =~ ICG*}]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# The functional constraints, or those named by SYNTH_SDC (the speed grade's)
set sdc_file $root/constraints/windermere_func.sdc
if {[info exists ::env(SYNTH_SDC)] && $::env(SYNTH_SDC) ne ""} {
    set sdc_file $::env(SYNTH_SDC)
}
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages

write_netlist $out_dir/synth.v
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
report_tns >> $out_dir/wns.rpt
