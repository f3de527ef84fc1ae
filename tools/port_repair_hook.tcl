# Repair setting of laypnr for the port paths from ks_in_tvalid into the bank gate enable
# registers, sourced by flow/cts.tcl around a repair that may change only the cells on
# those paths: there 1% of the period may cost up to 20% more area.
set_opt_config -area_per_period 20
