# Well taps and end caps
source [file join [file dirname [info script]] setup.tcl]
open_stage pdn

# Every cell must lie within 30 um of a tap on both its wells, so taps repeat every 25 um.
# The halos are those of the macro stage. The end caps are taps too, so the short rows
# beside a macro get a tap at each end.
tapcell -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -distance 25 -halo_width_x 0.54 -halo_width_y 0.60
global_connect

save_stage taps
