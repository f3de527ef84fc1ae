# Timing-tool half of the hand-off view check (VIEWS_CHECK = model or netlist)

set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner $::env(VIEWS_CORNER)
set figures [open $::env(VIEWS_FIGURES) w]

proc kit_library {group vt} {
    global nldm corner
    lindex [lsort [glob $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0
}

# Timing model in a small top, with the drivers and loads of the block's constraints
if {$::env(VIEWS_CHECK) eq "model"} {
    read_liberty [kit_library INVBUF RVT]
    read_liberty $::env(VIEWS_MODEL)
    if {![llength [get_lib_cells -quiet */windermere]]} {
        puts "views_check: the model holds no cell windermere"
        exit 1
    }
    read_verilog $::env(VIEWS_TOP)
    link_design views_top
    read_sdc $::env(VIEWS_SDC)

    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {$name in {clk hclk}} {
            continue
        }
        puts $figures [join [list $name [get_property $port direction] \
            [get_property $port slack_max] [get_property $port slack_min]] \t]
    }
    close $figures
    exit 0
}

# Post-route netlist against the kit's cells and the SRAM models
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ AO OA INVBUF SIMPLE} {
        read_liberty [kit_library $group $vt]
    }
}
read_liberty $nldm/fakeram_256x64.lib
read_liberty $nldm/fakeram7_128x64.lib
read_verilog $::env(VIEWS_NETLIST)
link_design windermere

set instances 0
foreach inst [get_cells *] {
    incr instances
    if {[get_property $inst liberty_cell] eq "NULL"} {
        puts $figures [join [list unresolved [get_full_name $inst] [get_property $inst ref_name]] \t]
    }
}
puts $figures [join [list instances $instances] \t]

foreach port [concat [all_inputs] [all_outputs]] {
    set net [get_nets -quiet -of_objects $port]
    set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net]]}]
    puts $figures [join [list port [get_full_name $port] [get_property $port direction] $loads] \t]
}
close $figures
