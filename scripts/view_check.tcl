# One session of the view check (scripts/view_check.py): the worst setup and hold slack at every
# data port of the block, with the block either flat (final database and SPEF) or as its
# Liberty views in a wrapper, at one corner. Both sides take the constraints of
# scripts/view_session.tcl, the derates included, as a top applies them to the views too.
# Where a view for the earliest paths is given (VIEW_MIN_LIB), it is read with -min.
#
# Environment: VIEW_SIDE (flat or model), VIEW_CORNER (ss or ff), SLOW_LIB_FILES or
# FAST_LIB_FILES, VIEW_ODB and VIEW_SPEF (flat), VIEW_LIB, VIEW_MIN_LIB (optional),
# VIEW_WRAPPER, VIEW_TECH_LEF and VIEW_BLOCK_LEF (model), VIEW_OUT.
source [file join [file dirname [info script]] view_session.tcl]
foreach name {VIEW_SIDE VIEW_CORNER VIEW_OUT} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set side $::env(VIEW_SIDE)
set corner $::env(VIEW_CORNER)

# DESIGN
view_libraries $corner
switch -- $side {
  flat {
    view_flat $::env(VIEW_ODB) $::env(VIEW_SPEF)
  }
  model {
    read_lef $::env(VIEW_TECH_LEF)
    read_lef $::env(VIEW_BLOCK_LEF)
    if {[info exists ::env(VIEW_MIN_LIB)] && $::env(VIEW_MIN_LIB) ne ""} {
      read_liberty -corner $corner -max $::env(VIEW_LIB)
      read_liberty -corner $corner -min $::env(VIEW_MIN_LIB)
    } else {
      read_liberty -corner $corner $::env(VIEW_LIB)
    }
    read_verilog $::env(VIEW_WRAPPER)
    link_design view_top
  }
  default { fail "unknown side $side" }
}

# CONSTRAINTS
view_clocks
set inputs [view_inputs]
set outputs [view_outputs]
view_port_delays $inputs $outputs
set_load 4 [all_outputs]
view_derates [expr {$side eq "flat"}]

# SLACK AT EVERY DATA PORT
set out [open $::env(VIEW_OUT) w]
set count 0
foreach {ports direction} [list $inputs -from $outputs -to] {
  foreach port $ports {
    foreach {kind delay} {setup max hold min} {
      set paths [find_timing_paths $direction $port -path_delay $delay -group_path_count 1]
      if {[llength $paths] == 0} {
        puts $out "[get_full_name $port] $kind none"
      } else {
        puts $out [format "%s %s %.2f" [get_full_name $port] $kind [get_property [lindex $paths 0] slack]]
      }
      incr count
    }
  }
}
close $out
puts "VIEW $side $corner: $count port slacks written to $::env(VIEW_OUT)"
