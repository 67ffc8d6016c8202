source flow/setup.tcl
load_design $layout_dir/$::env(FINAL_STAGE).odb

# One corner a session: with several loaded, the fast model would take the slow clock-to-output.
set corner [lindex $corners 0]
set views_dir $layout_dir/views

# PARASITICS
# The kit's rules are nominal alone. Sign-off spreads its one extraction by wire capacitance,
# 12% up at the slow corner and 12% down at the fast one, with resistance left nominal, and the
# views do the same through the SPEF's capacitance unit.
set capacitance_unit [dict get {slow 1.12 typ 1 fast 0.88} $corner]
set spef $views_dir/stanwood_$corner.spef
set nominal [open $::env(VIEWS_NOMINAL_SPEF)]
set scaled [open $spef w]
while {[gets $nominal line] >= 0} {
  if {[string match {\*C_UNIT *} $line]} {
    puts $scaled "*C_UNIT $capacitance_unit PF"
    break
  }
  puts $scaled $line
}
if {[eof $nominal]} {
  error "$::env(VIEWS_NOMINAL_SPEF) has no capacitance unit"
}
fcopy $nominal $scaled
close $nominal
close $scaled

# TIMING MODEL
# Functional mode, on the constraints without their driving cells, which the model would count
# into every arc.
read_sdc $views_dir/func_undriven.sdc
set_propagated_clock [all_clocks]
read_spef $spef
write_timing_model -corner $corner -library_name stanwood_$corner $views_dir/stanwood_$corner.lib
