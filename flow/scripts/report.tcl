# Later stages source this file for report_stage; run alone, it reports the placed database.

# AREA AND CELLS
proc report_area {summary} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set outline [odb::Polygon_getPoints [$block getCoreAreaPolygon]]
  set count [$outline size]
  set core_area 0.0
  for {set index 0} {$index < $count} {incr index} {
    set here [$outline get $index]
    set next [$outline get [expr {($index + 1) % $count}]]
    set core_area [expr {$core_area + [$here getX] * double([$next getY]) - [$next getX] * double([$here getY])}]
  }
  set core_area [expr {abs($core_area) / 2.0 / $dbu / $dbu}]

  set cell_area 0.0
  set tap_area 0.0
  set fill_area 0.0
  set macro_area 0.0
  set cells 0
  set taps 0
  set fills 0
  set flavours [dict create L 0 R 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
      incr taps
    } elseif {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
      set fill_area [expr {$fill_area + $area}]
      incr fills
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
      if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} { dict incr flavours $flavour }
    }
  }

  puts $summary [format "core area    %9.1f um2" $core_area]
  puts $summary [format "cells        %9d  %9.1f um2" $cells $cell_area]
  puts $summary [format "taps         %9d  %9.1f um2" $taps $tap_area]
  puts $summary [format "fill         %9d  %9.1f um2" $fills $fill_area]
  puts $summary [format "macros       %9.1f um2" $macro_area]
  puts $summary [format "utilization  %9.2f %%" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
  puts $summary [format "flavours     L %d, R %d, SL %d (SLVT %.1f %%)" [dict get $flavours L] \
    [dict get $flavours R] [dict get $flavours SL] [expr {100.0 * [dict get $flavours SL] / max(1, $cells)}]]
}

# SLACK
proc report_slack {summary} {
  puts $summary "\n              WNS ps     TNS ps"
  foreach corner {ss ff} {
    foreach side {max min} {
      puts $summary [format "%s %-6s %9.1f %10.1f" $corner [expr {$side eq "max" ? "setup" : "hold"}] \
        [sta::worst_slack -corner $corner -$side] [sta::total_negative_slack -corner $corner -$side]]
    }
  }
  foreach corner {ss ff} {
    foreach side {max min} {
      puts $summary "\n$corner [expr {$side eq "max" ? "setup" : "hold"}]"
      sta::redirect_string_begin
      report_checks -corner $corner -path_delay $side -format slack_only -digits 1
      puts -nonewline $summary [sta::redirect_string_end]
    }
  }
}

# CLOCKS
# Port registers are held to 5% of the period or 30 ps of the mean arrival, and clock pins to
# 60 ps of slew at the typical corner, which lies between the two loaded here.
proc report_clocks {summary} {
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} return
  set skip [::clock_arrival::macros]
  set all [::clock_arrival::latencies $skip]
  set inputs [lmap port [all_inputs -no_clocks] {
    expr {[get_full_name $port] in {rst_n axil_rst_n scan_en scan_mode} ? [continue] : $port}
  }]
  set clock_pins [sta::all_registers -clock_pins]
  set clock_pin_of {}
  foreach pin $clock_pins { dict set clock_pin_of [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin] }
  set port_pins {}
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
                  [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]] {
    set inst [get_full_name $cell]
    if {[dict exists $clock_pin_of $inst]} { dict set port_pins [dict get $clock_pin_of $inst] 1 }
  }
  puts $summary ""
  dict for {clock pins} $all {
    set times {}
    dict for {pin corners} $pins { dict for {corner time} $corners { dict lappend times $corner $time } }
    dict for {corner values} $times {
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set spread 0.0
      set port_count 0
      dict for {pin corners} $pins {
        if {![dict exists $port_pins [get_full_name $pin]]} continue
        incr port_count
        set spread [expr {max($spread, abs([dict get $corners $corner] - $mean))}]
      }
      puts $summary [format "clock %-8s %s  registers %5d  latency min %6.1f mean %6.1f max %6.1f ps  port registers %4d within %5.1f ps" \
        $clock $corner [llength $values] [expr {1e12 * [tcl::mathfunc::min {*}$values]}] [expr {1e12 * $mean}] \
        [expr {1e12 * [tcl::mathfunc::max {*}$values]}] $port_count [expr {1e12 * $spread}]]
    }
  }
  set worst 0.0
  set worst_pin ""
  set macro_clock_pins [lmap pin [get_pins -of_objects [get_cells -hier -filter "ref_name == fakeram_256x64"]] {
    expr {[string match */clk [get_full_name $pin]] ? $pin : [continue]}
  }]
  foreach pin [concat $clock_pins $macro_clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
  }
  puts $summary [format "clock pin slew at the slow corner at most %.1f ps (%s)" $worst $worst_pin]
}

proc report_stage {stage} {
  set reports $::flow_dir/reports
  file mkdir $reports
  foreach corner {ss ff} {
    report_checks -path_delay max -corner $corner -group_path_count 5 -fields {slew cap fanout} \
      -digits 1 > $reports/${stage}_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 5 -fields {slew cap fanout} \
      -digits 1 > $reports/${stage}_hold_$corner.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt

  set summary [open $reports/$stage.rpt w]
  report_area $summary
  report_slack $summary
  report_clocks $summary
  close $summary
  report_cell_usage -verbose -file $reports/${stage}_cells.rpt
}

if {[info exists ::report_procs_only]} return

source [file join [file dirname [info script]] load.tcl]
load_stage 3_place.odb
estimate_parasitics -placement
report_stage 3_place
