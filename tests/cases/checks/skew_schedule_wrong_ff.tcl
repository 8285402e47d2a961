# wrong: the FF target is the SS value, which an offset built from buffers does not keep at FF
set skew_schedule {
  {*/u_ram/u_macro/wclk 96 96 "the rdata to wdata loop gets the time that it needs"}
}
