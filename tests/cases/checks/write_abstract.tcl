read_db $::env(TRIAL_DB)
write_abstract_lef -bloat_occupied_layers $::env(TRIAL_OUT)/dcu_channel.lef
puts "TRIAL DONE"
