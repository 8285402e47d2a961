# The trial tree's register-file write clocks are moved late by two buffers;
# the targets are those measured on it.
set skew_schedule {
  {*/u_ram/u_macro/wclk 96 71 "the rdata to wdata loop gets the time that it needs"}
}
