# Hand-off views of the routed block: abstract LEF and a timing model for one corner
# (VIEW_CORNER = SS or FF). Each corner is written in a session of its own, since with
# both corners loaded the fast model takes the slow clock-to-output delays.
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1

set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

read_db $build_dir/eco.odb
set nldm $platform_dir/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ AO OA INVBUF SIMPLE} {
        read_liberty [lindex [lsort [glob $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
}
read_liberty $nldm/fakeram_256x64.lib
read_liberty $nldm/fakeram7_128x64.lib

# Constraints without the port drivers
# The model would count the driving cell into every input arc, so the integrator's own
# drivers would come on top of it.
set source [open $sdc_file]
set text [read $source]
close $source
set model_sdc $views_dir/windermere_model_$corner.sdc
set target [open $model_sdc w]
foreach line [split $text \n] {
    if {![string match "set_driving_cell *" $line]} {
        puts $target $line
    }
}
close $target
read_sdc $model_sdc
read_spef $build_dir/eco.spef

write_timing_model -library_name windermere_$corner -cell_name windermere $views_dir/windermere_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/windermere.lef
}
