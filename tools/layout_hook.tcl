# Repair settings of laypnr, sourced by each layout stage once its database is open, and
# again after a repair that used other settings
# Repair weighs 1% of the period against 1.2% of cell area, the tool's default, across
# the block. Release 1.0 had 20% here to close the port paths into the bank gate enable
# registers; those paths now get a repair of their own (tools/port_repair_hook.tcl).
set_opt_config -area_per_period 1.2

# Port buffers stay through every repair. Without this, repair took out the buffer of
# ks_in_tvalid and the post-route step put one back after its own repair, which cost the
# paths from that port 13 ps that no repair saw (run 15).
set_opt_config -keep_port_buffers 1
