proc fail {text} {
  puts "CLOCK FAIL: $text"
  exit 1
}

proc need_file {path what} {
  if {$path eq ""} { fail "no $what given" }
  if {![file readable $path]} { fail "$what $path is missing" }
}

# INPUTS
foreach name {CLOCK_ODB CLOCK_SPEF CLOCK_SDC CLOCK_CORNER} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set corner $::env(CLOCK_CORNER)
switch -- $corner {
  ss { set libs_name SLOW_LIB_FILES }
  ff { set libs_name FAST_LIB_FILES }
  default { fail "unknown corner $corner, expected ss or ff" }
}
set libs [expr {[info exists ::env($libs_name)] ? $::env($libs_name) : {}}]
if {[llength $libs] == 0} { fail "$libs_name is empty" }
foreach lib $libs { need_file $lib "Liberty file" }
need_file $::env(CLOCK_ODB) "database"
need_file $::env(CLOCK_SPEF) "SPEF"
need_file $::env(CLOCK_SDC) "SDC"

# DESIGN
# One corner per session, because with several loaded the clock arrivals of the corners mix.
define_corners $corner
foreach lib $libs { read_liberty -corner $corner $lib }
read_db $::env(CLOCK_ODB)
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
set_cmd_units -time ps

# The SDC's OCV derates are removed, so that every arrival is the nominal one that a tree
# builder balances against.
unset_timing_derate

# ARRIVALS
proc arrival {pin edge} {
  set value [get_property $pin arrival_max_$edge]
  if {![string is double -strict $value]} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

set block [ord::get_db_block]
set failed 0
puts [format "corner %s, database %s, SPEF %s, SDC %s" $corner $::env(CLOCK_ODB) $::env(CLOCK_SPEF) $::env(CLOCK_SDC)]
puts "arrivals in ps, nominal, propagated from the clock port"
foreach clock {clk axil_clk} {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    puts "CLOCK FAIL: the SDC defines no clock $clock"
    set failed 1
    continue
  }

  # Flip-flops and latches apart from the SRAM macros
  set registers {}
  set macros {}
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      set entry [list [arrival $pin $edge] [get_full_name $pin] $edge]
      if {[[$inst getMaster] isBlock]} {
        lappend macros $entry
      } else {
        lappend registers $entry
      }
    }
  }
  if {[llength $registers] == 0} {
    puts "CLOCK FAIL: clock $clock reaches no register clock pin"
    set failed 1
    continue
  }

  set registers [lsort -real -index 0 $registers]
  lassign [lindex $registers 0] early early_pin
  lassign [lindex $registers end] late late_pin
  puts [format "%-8s registers %5d  earliest %7.1f %s" $clock [llength $registers] $early $early_pin]
  puts [format "%-8s registers %5d  latest   %7.1f %s" $clock [llength $registers] $late $late_pin]
  puts [format "%-8s registers %5d  skew     %7.1f" $clock [llength $registers] [expr {$late - $early}]]
  foreach entry [lsort -index 1 $macros] {
    lassign $entry time pin
    puts [format "%-8s macro            %7.1f %s" $clock $time $pin]
  }
}

if {$failed} { exit 1 }
puts "CLOCK REPORT DONE"
