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

    # M8 and M9 obstructions off
    # The abstract blocks every layer in use, but the only shapes on M8 and M9 are the supply
    # straps, which are pins. The SoC routes over the block there and meets the straps on M9.
    set source [open $views_dir/windermere.lef]
    set lines [split [read -nonewline $source] \n]
    close $source
    set kept {}
    set obstruction 0
    set skip 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set obstruction 1
        } elseif {[regexp {^\s*END\s*$} $line]} {
            set obstruction 0
            set skip 0
        } elseif {[regexp {^\s*LAYER (\S+)} $line -> layer]} {
            set skip [expr {$obstruction && $layer in {M8 M9}}]
        }
        if {!$skip} {
            lappend kept $line
        }
    }
    set target [open $views_dir/windermere.lef w]
    puts $target [join $kept \n]
    close $target
}
