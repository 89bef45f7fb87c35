# The figures that scripts/view_min.py writes into the block's Liberty views, from the flat block
# at one corner, with the constraints of scripts/view_session.tcl:
# - for every output, its earliest clock-to-output arrival at nominal delay, rising and falling,
#   at each load that a table of the view indexes (VIEW_LOADS, fF), for the view of the earliest
#   paths;
# - for every data input, its setup and hold constraint against its clock, data rising and
#   falling, with the OCV derates, which a top's cell-delay derate does not apply to constraints.
# No input delay is set while the outputs are timed, so no path from an input counts there.
#
# Environment: VIEW_CORNER, SLOW_LIB_FILES or FAST_LIB_FILES, VIEW_ODB, VIEW_SPEF, VIEW_LOADS,
# VIEW_OUT.
source [file join [file dirname [info script]] view_session.tcl]
foreach name {VIEW_CORNER VIEW_ODB VIEW_SPEF VIEW_LOADS VIEW_OUT} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
view_libraries $::env(VIEW_CORNER)
view_flat $::env(VIEW_ODB) $::env(VIEW_SPEF)
view_clocks
set inputs [view_inputs]
set outputs [view_outputs]
set out [open $::env(VIEW_OUT) w]

# EARLIEST CLOCK-TO-OUTPUT, NOMINAL
foreach port $outputs { set_output_delay 0 -clock [clock_of [get_full_name $port]] $port }
foreach load $::env(VIEW_LOADS) {
  set_load $load [all_outputs]
  foreach port $outputs {
    foreach edge {rise fall} {
      # With the output delay and the clock at 0, the port's hold slack is its earliest arrival.
      # A constant output (axil_bresp[0], axil_rresp[0]) has no path and no arc in the view.
      set slack [get_property $port slack_min_$edge]
      if {![string is double -strict $slack] || abs($slack) > 1e6} continue
      puts $out [format "min %s %s %.5f %.5f" [get_full_name $port] $edge $load $slack]
    }
  }
}

# INPUT CONSTRAINTS, DERATED
set_load 4 [all_outputs]
foreach port $inputs { set_input_delay 0 -clock [clock_of [get_full_name $port]] $port }
view_derates 1
foreach port $inputs {
  # an unread input (the unread inputs of the sign-off configuration) has no path and no arc
  if {[llength [find_timing_paths -from $port -path_delay min_max]] == 0} continue
  set period [get_property [get_clocks [clock_of [get_full_name $port]]] period]
  foreach edge {rise fall} {
    # the worst slack through the port with the data changing on that edge
    set late [get_property $port slack_max_$edge]
    set early [get_property $port slack_min_$edge]
    if {[string is double -strict $late] && abs($late) < 1e6} {
      puts $out [format "setup %s %s %.5f" [get_full_name $port] $edge [expr {$period - $late}]]
    }
    if {[string is double -strict $early] && abs($early) < 1e6} {
      puts $out [format "hold %s %s %.5f" [get_full_name $port] $edge [expr {-$early}]]
    }
  }
}
close $out
puts "VIEW MIN $::env(VIEW_CORNER): figures written to $::env(VIEW_OUT)"
