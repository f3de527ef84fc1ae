# Floorplan of the one-lane derivative: its own frozen outline
# 62% of 20,108 um2 (cells at their scan twins' size and the 18 macros) at 1.5:1 gave a
# core of 147.042 x 220.590 um in whole sites and rows. The figures stay fixed whatever
# a later synthesis gives, and the two-lane script prints the derivation beside them.
# The die area (at most 34,043 um2) is a goal of the derivative's locked limits, which
# sign-off judges on the routed block.
set die_width 151.362
set die_height 224.91

source [file join [file dirname [file dirname [file normalize [info script]]]] floorplan.tcl]
