# RTL names that the layout scripts look for (flat instance names, '.' between levels)

# Window banks: bank number k
set bank_macro_regexp {^u_keystone\.g_bank\[(\d+)\]\.u_window\.u_ram$}

# Coefficient macros: lane, then the half of its pair
set coef_macro_regexp {^u_keystone\.g_coef\[(\d+)\]\.g_half\[(\d+)\]\.u_coef\.u_ram$}

# Bank read registers: bank k, bit
set read_register_regexp {^u_keystone\.g_bank\[(\d+)\]\.u_window\.read_q\[(\d+)\]}

# Tap operand registers: lane, tap, sample bit
set tap_register_regexp {^u_keystone\.u_crossbar\.tap_q\[(\d+)\]\[(\d+)\]\[(\d+)\]}

# Adder-tree registers: lane, word, bit
set tree_register_regexp {^u_keystone\.g_lane\[(\d+)\]\.u_lane\.(tree_k\d+_q)\[(\d+)\]}

# Synchronizer stages stay off the scan chains and keep their plain flops
set synchronizer_regexp {(_sync|\.u_resample)\.stage_q\[}
