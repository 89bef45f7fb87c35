# One sta session of scripts/flat_top.py at one corner: the block alone with the hand-off func
# SDC, or the modelled top with four instances, their SPEF read with -path and the top's SDC.
# Writes, for the block or each instance, the number of timed endpoints and the worst setup and
# hold slack with its endpoint, and the number of drivers inside it left without parasitics.
#
# Environment: FLAT_MODE (alone or top), FLAT_CORNER (ss or ff), SLOW_LIB_FILES or
# FAST_LIB_FILES, FLAT_NETLIST, FLAT_SPEF, FLAT_SDC, FLAT_TOP, FLAT_TOP_SDC, FLAT_COUNT,
# FLAT_SPEF_SKIP (an instance to read without SPEF, for the failing case), FLAT_TOP_SPEF (the
# top nets that join the instances' ports), FLAT_OUT.
# The corner's libraries come from view_libraries of scripts/view_session.tcl; its fail is
# replaced by this script's own.
source [file join [file dirname [info script]] view_session.tcl]
proc fail {text} {
  puts "FLAT FAIL: $text"
  exit 1
}

foreach name {FLAT_MODE FLAT_CORNER FLAT_NETLIST FLAT_SPEF FLAT_SDC FLAT_OUT FLAT_COUNT} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

# DESIGN
view_libraries $corner
read_verilog $::env(FLAT_NETLIST)
switch -- $mode {
  alone {
    link_design gyongyos_ibc
    read_spef $::env(FLAT_SPEF)
    read_sdc $::env(FLAT_SDC)
    set scopes {block}
  }
  top {
    read_verilog $::env(FLAT_TOP)
    link_design gyongyos_ibc_x$::env(FLAT_COUNT)
    set scopes {}
    for {set i 0} {$i < $::env(FLAT_COUNT)} {incr i} {
      lappend scopes ibc$i
      if {"ibc$i" ne $::env(FLAT_SPEF_SKIP)} {
        read_spef -path ibc$i $::env(FLAT_SPEF)
      }
    }
    read_spef $::env(FLAT_TOP_SPEF)
    read_sdc $::env(FLAT_TOP_SDC)
  }
  default { fail "unknown mode $mode" }
}

# PARASITICS
# The drivers left without parasitics, counted by scope, inside the block and on its ports apart:
# the block's own unread ports and its clock-tree dummy loads have none alone as well. A
# partially annotated driver counts as one without.
set unannotated [dict create]
set unannotated_ports [dict create]
foreach scope $scopes {
  dict set unannotated $scope 0
  dict set unannotated_ports $scope 0
}
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
set listed 0
set partial 0
set section none
foreach raw [split $report "\n"] {
  set line [string trim $raw]
  if {$line eq ""} { continue }
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> found]} {
    set section whole
    continue
  }
  if {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> found_partial]} {
    set section partial
    continue
  }
  switch -- $section {
    whole { incr listed }
    partial {
      # A partially annotated driver, and under it, indented further, its loads without parasitics
      if {[regexp {^  \S} $raw]} { continue }
      if {![regexp {^ \S} $raw]} { fail "unparsed line in the parasitic annotation report: $raw" }
      incr partial
    }
    default { fail "the parasitic annotation report starts with: $line" }
  }
  if {$mode eq "alone"} {
    dict incr [expr {[string match "*/*" $line] ? "unannotated" : "unannotated_ports"}] block
  } elseif {[regexp {^(ibc\d+)/(.*)$} $line -> scope rest]} {
    dict incr [expr {[string match "*/*" $rest] ? "unannotated" : "unannotated_ports"}] $scope
  } elseif {[regexp {^i(\d+)_} $line -> number] || [regexp {^u_\w+_leaf(\d+)/Y$} $line -> number]} {
    dict incr unannotated_ports ibc$number
  }
}
if {![info exists found] || $found != $listed || ![info exists found_partial] || $found_partial != $partial} {
  fail "the parasitic annotation report could not be read"
}

# SLACK
# Every endpoint of the timing graph, by scope: at the top, the pins inside an instance and the
# top's output ports of that instance.
set worst [dict create]
foreach scope $scopes {
  foreach kind {setup hold} { dict set worst $scope $kind [list 0 1e30 -] }
}
foreach pin [sta::endpoints] {
  set name [get_full_name $pin]
  if {$mode eq "alone"} {
    set scope block
  } elseif {[regexp {^(ibc\d+)/} $name -> scope]} {
  } elseif {[regexp {^i(\d+)_} $name -> number]} {
    set scope ibc$number
  } else {
    fail "endpoint $name lies in no instance"
  }
  if {![dict exists $worst $scope]} { fail "endpoint $name lies in no instance" }
  foreach {kind property} {setup slack_max hold slack_min} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) >= 1e20} { continue }
    lassign [dict get $worst $scope $kind] count slack endpoint
    incr count
    if {$value < $slack} {
      set slack $value
      set endpoint $name
    }
    dict set worst $scope $kind [list $count $slack $endpoint]
  }
}
# Between registers: the worst path of each scope launched at a register clock pin, so that the
# ports' budgets are left out.
set launch [all_registers -clock_pins]
set ends_of [dict create]
foreach pin [sta::endpoints] {
  set name [get_full_name $pin]
  if {$mode eq "alone"} {
    if {[string match "*/*" $name]} { dict lappend ends_of block $pin }
  } elseif {[regexp {^(ibc\d+)/} $name -> scope]} {
    dict lappend ends_of $scope $pin
  }
}
set internal [dict create]
foreach scope $scopes {
  foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -from $launch -to [dict get $ends_of $scope] -path_delay $delay \
      -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} { fail "no $kind path between registers ends in $scope" }
    set path [lindex $paths 0]
    dict set internal $scope $kind [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}

# The clock arrival at the leaf buffers' outputs (the modelled top's tree), for the log
if {$mode eq "top"} {
  foreach clock {clk axil_clk} {
    for {set i 0} {$i < [llength $scopes]} {incr i} {
      set scope [lindex $scopes $i]
      set pin [get_pins u_${clock}_leaf$i/Y]
      puts [format "FLAT clock %s at the leaf of %s: %.1f ps (late), %.1f ps (early), derated" $clock $scope \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
  }
}

set out [open $::env(FLAT_OUT) w]
foreach scope $scopes {
  foreach kind {setup hold} {
    lassign [dict get $internal $scope $kind] slack endpoint
    puts $out [format "slack %s %s_internal 0 %.2f %s" $scope $kind $slack $endpoint]
  }
  foreach kind {setup hold} {
    lassign [dict get $worst $scope $kind] count slack endpoint
    if {$count == 0} { fail "no $kind check ends in $scope" }
    puts $out [format "slack %s %s %d %.2f %s" $scope $kind $count $slack $endpoint]
  }
  puts $out [format "slack %s unannotated %d 0 -" $scope [dict get $unannotated $scope]]
  puts $out [format "slack %s unannotated_ports %d 0 -" $scope [dict get $unannotated_ports $scope]]
}
close $out
puts "FLAT $mode $corner: [llength $scopes] scopes, [llength [sta::endpoints]] endpoints, written to $::env(FLAT_OUT)"
