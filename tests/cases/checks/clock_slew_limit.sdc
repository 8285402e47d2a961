source [file join [file dirname [info script]] .. .. .. constraints dcu_channel.func.sdc]

# A limit under the routed partition's slowest register clock pins, so that the check fails.
set_max_transition -clock_path 50 [all_clocks]
