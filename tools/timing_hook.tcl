# Timing hook for flow/worst_paths.tcl (TIMING_HOOK=tools/timing_hook.tcl)
# laypnr times the inputs of a gate that carry one signal as switching together, which
# made an AO32 8 ps slower than the sign-off timer has it. Timed one by one, as there.
set_joint_inputs 0
