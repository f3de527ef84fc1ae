# Cell list of one stage's database (COST_STAGE), for flow/cost.tcl: one line a cell,
# instance name and master, into BUILD_DIR/cost/STAGE.cells.tsv

set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$root_dir/build/flow"}]
set stage $::env(COST_STAGE)

read_db $build_dir/$stage.odb
file mkdir $build_dir/cost
set out [open $build_dir/cost/$stage.cells.tsv.part w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    puts $out "[string map {\\ {}} [$inst getName]]\t[[$inst getMaster] getName]"
    incr count
}
close $out
if {$count == 0} {
    error "stage_cells: no cells in $build_dir/$stage.odb"
}
file rename -force $build_dir/cost/$stage.cells.tsv.part $build_dir/cost/$stage.cells.tsv
puts "stage_cells: $stage $count cells"
