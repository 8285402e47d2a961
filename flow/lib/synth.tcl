yosys -import

set flow_root [file dirname [file dirname [file normalize [info script]]]]
source $flow_root/lib/platform.tcl
source $flow_root/$::env(LEVEL)/setup.tcl
set out $::env(OUT)

set std_libs [corner_libraries SS]
set macro_libs [macro_libraries $macros]
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

# kit cells and macros as black boxes, the blocks' macros too, since their RTL is parsed
read_liberty -overwrite -setattr liberty_cell -lib {*}$std_libs {*}$macro_libs \
  {*}[macro_libraries $block_macros]

# elaborate; hardened blocks stay black boxes
set slang_args [list -D SYNTHESIS --top $top --ignore-assertions]
foreach parameter $::env(PARAMS) {
  lappend slang_args -G $parameter
}
foreach block $blocks {
  lappend slang_args --blackboxed-module $block
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# generic synthesis without adder cells, and no abc before the flops are mapped
# Every register of the RTL keeps a flop of its own: equal registers (the
# histogram lanes' clear_pending, the readout's direct_index beside its queue
# index) are not merged, so that the sign-off rtl check can pair each flop of
# the scan-swapped netlist with its register. It costs about 120 cells of the
# partition.
synth -flatten -top $top -run :coarse
setattr -set keep 1 t:\$*dff*
synth -flatten -top $top -run coarse:fine
synth -top $top -run fine: -noabc
chformal -remove
delete t:\$print
opt -purge

# flops keep the names of their registers
splitnets
yosys rename -wire t:\$_*DFF*
dfflibmap -liberty [flop_library SS] {*}$dont_use_args
opt
setundef -zero

# map for delay at the core clock period
set constraints $out.abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file
set abc_libs {}
foreach lib $std_libs {
  lappend abc_libs -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$abc_libs {*}$dont_use_args \
  -constr $constraints -D $clock_period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# reports
set stat_libs {}
foreach lib [concat $std_libs $macro_libs] {
  lappend stat_libs -liberty $lib
}
tee -o $out.check.txt check
tee -o $out.stat.txt stat {*}$stat_libs
check -assert -mapped
write_verilog -noexpr -nohex -nodec $out.v

# A hardened block keeps the parameters of its RTL on each instance (slang also
# passes genvars), which the timer's netlist reader rejects; they are dropped.
if {[llength $blocks] > 0} {
  set file [open $out.v]
  set netlist [read $file]
  close $file
  foreach block $blocks {
    regsub -all "\n(\\s*)$block #\\(\[^;\]*?\n\\s*\\) " $netlist "\n\\1$block " netlist
  }
  set file [open $out.v w]
  puts -nonewline $file $netlist
  close $file
}
