# Grid trials: static IR drop of a grid variant on a placed database, with the layer resistances,
# instance powers and strap-end feed of a sign-off run's ir check.
#   ODB      placed database (its grid is used as it stands if VARIANT is empty)
#   VARIANT  grid script that replaces the database's grid, or empty
#   WATTS    Tcl file that sets ::so::watts (instance -> W), cut from a sign-off run's ir/VDD.tcl
#   NET      VDD or VSS;  OUT  stem of the voltage file written
# Instances missing from WATTS (buffers that the placed database lacks or names differently)
# draw nothing, so the total is a few per cent under the sign-off run's.
namespace eval ::so {}
source $::env(WATTS)
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {$::env(VARIANT) ne ""} {
pdngen -ripup
pdngen -reset
foreach bt [$block getBTerms] {
  if {[[$bt getNet] getSigType] in {POWER GROUND}} { foreach p [$bt getBPins] { odb::dbBPin_destroy $p } }
}
source $::env(VARIANT)
pdngen
}
set ohms [list V0 0.0 M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3 Pad 0.401]
dict for {layer o} $ohms { [$tech findLayer $layer] setResistance $o }
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $::so::watts $name]} { psm::set_inst_power $inst [sta::cmd_scene] [dict get $::so::watts $name] }
}
set net [$block findNet $::env(NET)]
# Sources: a square of the strap's width at each end of every M9 strap of the net.
set boxes {}
set m9 [$tech findLayer M9]
foreach sw [$net getSWires] { foreach b [$sw getWires] {
  if {[$b getTechLayer] ne $m9 || [$b isVia]} continue
  set w [expr {[$b xMax]-[$b xMin]}]
  lappend boxes [list [$b xMin] [$b yMin] [$b xMax] [expr {[$b yMin]+$w}]]
  lappend boxes [list [$b xMin] [expr {[$b yMax]-$w}] [$b xMax] [$b yMax]]
} }
puts "sources [llength $boxes]"
foreach port [$net getBTerms] { foreach pin [$port getBPins] { odb::dbBPin_destroy $pin } }
set port [lindex [$net getBTerms] 0]
if {$port eq ""} { set port [odb::dbBTerm_create $net src] }
set pin [odb::dbBPin_create $port]
foreach b $boxes { odb::dbBox_create $pin $m9 {*}$b }
$pin setPlacementStatus FIRM
analyze_power_grid -net $::env(NET) -voltage_file $::env(OUT).voltage.csv
exit
