# Bad input for the scan check: a clk flop and an hclk flop trade their scan inputs
source [file join [file dirname [info script]] setup.tcl]
read_db $build_dir/scan_stitch.odb

set block [ord::get_db_block]
set file [open $build_dir/scan_chains.tsv]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line \t] chain position clock register
    if {$position == 10 && $chain in {0 7}} {
        dict set picked $chain $register
    }
}
close $file

proc swap_pin {inst_a inst_b pin} {
    set a [$inst_a findITerm $pin]
    set b [$inst_b findITerm $pin]
    set net_a [$a getNet]
    set net_b [$b getNet]
    $a disconnect
    $b disconnect
    $a connect $net_b
    $b connect $net_a
}
set core [$block findInst [string map {[ \\[ ] \\]} [dict get $picked 0]]]
set fabric [$block findInst [string map {[ \\[ ] \\]} [dict get $picked 7]]]
swap_pin $core $fabric SI
puts "scan_break: [dict get $picked 0] and [dict get $picked 7] trade scan inputs"

write_def $build_dir/bad_scan.def
