# Paths, libraries and helpers shared by the layout stages

set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$root_dir/build/flow"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "$root_dir/constraints/windermere_func.sdc"}]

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

proc read_physical_libraries {} {
    set lef $::platform_dir/lef
    read_lef $lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $lef/fakeram_256x64.lef
    read_lef $lef/fakeram7_128x64.lef
}

# Cells kept out of repair: flops without a scan twin, latches, scan flops (the swap puts
# them in), clock gates beyond the instantiated ones, and the small xp cells that crowd
# the pins.
proc open_stage {name} {
    read_db $::build_dir/$name.odb
    read_slow_libraries
    set_dont_use {
        DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
        SDF*_ASAP7_75t_* ICG*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
        DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
    }
    read_sdc $::sdc_file
    source $::platform_dir/setRC.tcl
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

# Instance name as the RTL writes it; the netlist reader escapes the brackets.
proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}
