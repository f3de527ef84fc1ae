# Repair settings of laypnr, sourced by each layout stage once its database is open
# Its repair weighs 1% of the period against 1.2% of cell area by default and stopped
# short of the port paths into the bank gate enable registers (RSZ-9933). The core has
# room, so a 1% gain in slack may cost up to 20% more area where it is spent.
set_opt_config -area_per_period 20
