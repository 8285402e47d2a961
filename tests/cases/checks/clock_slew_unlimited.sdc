source [file join [file dirname [info script]] .. .. .. constraints dcu_channel.func.sdc]

# A second clock on the ring port without a clock-path limit of its own.
create_clock -name ring_clk_unlimited -period 10000 -add [get_ports ring_clk]
