source [file join [file dirname [info script]] load.tcl]
load_stage 3_place.odb
estimate_parasitics -placement
set reports $flow_dir/reports

# TIMING
foreach corner {ss ff} {
  report_checks -path_delay max -corner $corner -group_path_count 5 -fields {slew cap fanout} \
    -digits 1 > $reports/3_place_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 -fields {slew cap fanout} \
    -digits 1 > $reports/3_place_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt

# SUMMARY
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
set macro_area 0.0
set cells 0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
    incr taps
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

set summary [open $reports/3_place.rpt w]
puts $summary [format "core area    %9.1f um2" $core_area]
puts $summary [format "cells        %9d  %9.1f um2" $cells $cell_area]
puts $summary [format "taps         %9d  %9.1f um2" $taps $tap_area]
puts $summary [format "macros       %9.1f um2" $macro_area]
puts $summary [format "utilization  %9.2f %%" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
close $summary
foreach corner {ss ff} {
  foreach side {max min} {
    set heading [open $reports/3_place.rpt a]
    puts $heading "\n$corner [expr {$side eq "max" ? "setup" : "hold"}]"
    close $heading
    report_checks -corner $corner -path_delay $side -format slack_only -digits 1 >> $reports/3_place.rpt
  }
}
# report_wns and report_tns take the worst over both corners.
report_wns -max -digits 1 >> $reports/3_place.rpt
report_tns -max -digits 1 >> $reports/3_place.rpt
report_wns -min -digits 1 >> $reports/3_place.rpt
report_tns -min -digits 1 >> $reports/3_place.rpt

report_cell_usage -verbose -file $reports/3_place_cells.rpt
