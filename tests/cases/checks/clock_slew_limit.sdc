source [file join [file dirname [info script]] .. .. .. constraints dcu_channel.func.sdc]

# A limit tighter than the trial tree's slowest clock pins, so that the check fails.
set_max_transition -clock_path 30 [all_clocks]
