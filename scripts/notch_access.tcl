# Routes the reconstructed-row pins of the hand-off abstract from the notch, as the chip's router
# would reach them from the reconstruction unit there.
#
# A top of the block's own outline holds the block at the origin and one port for each rec_* pin
# on the die edge across the notch from it: a pin on the notch's west inner edge (M4) gets a port
# on the east die edge at its height, a pin on the notch's south inner edge (M5) one on the
# north die edge above it. Every route therefore crosses the notch. The check fails unless
# global and detailed routing connect every net with no violation left.
#
# Environment: PLATFORM_DIR, NOTCH_LEF (the abstract), NOTCH_OUT (a folder), NOTCH_BLOCKED=1 to
# obstruct the notch on M1 to M9 first, as the abstract writer's own abstract did (the failing
# case), NOTCH_THREADS.
set platform $::env(PLATFORM_DIR)
set out $::env(NOTCH_OUT)
file mkdir $out
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(NOTCH_LEF)

set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set master [$db findMaster gyongyos_ibc]
if {$master eq "NULL"} { error "notch_access: FAIL, no gyongyos_ibc in $::env(NOTCH_LEF)" }
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip notch_top]
$block setDefUnits $dbu
set width [$master getWidth]
set height [$master getHeight]
$block setDieArea [odb::new_Rect 0 0 $width $height]
set inst [odb::dbInst_create $block $master u_ibc]
$inst setOrigin 0 0
$inst setPlacementStatus FIRM
source $platform/openRoad/make_tracks.tcl

# THE NOTCH
# From the abstract's record of it.
set notch {}
set lef [open $::env(NOTCH_LEF)]
while {[gets $lef line] >= 0} {
  if {[regexp {# notch \(x0 y0 x1 y1, um\): (\S+) (\S+) (\S+) (\S+)} $line -> x0 y0 x1 y1]} {
    set notch [list $x0 $y0 $x1 $y1]
    break
  }
}
close $lef
if {$notch eq {}} { error "notch_access: FAIL, the abstract records no notch" }
lassign $notch nx0 ny0 nx1 ny1
if {[info exists ::env(NOTCH_BLOCKED)] && $::env(NOTCH_BLOCKED)} {
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {round($nx0 * $dbu)}] [expr {round($ny0 * $dbu)}] $width $height
  }
  puts "notch_access: the notch obstructed on M1 to M9 (the failing case)"
}

# PORTS ACROSS THE NOTCH
set count 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {![string match rec_* $name]} continue
  set box [$mterm getBBox]
  set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
  set net [odb::dbNet_create $block $name]
  [$inst findITerm $name] connect $net
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType [$mterm getIoType]
  set bpin [odb::dbBPin_create $bterm]
  $bpin setPlacementStatus FIRM
  set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
  if {abs($x1 - round($nx0 * $dbu)) <= 1} {
    # west inner edge: a port on the east die edge at the same height
    odb::dbBox_create $bpin $layer [expr {$width - ($x1 - $x0)}] $y0 $width $y1
  } elseif {abs($y1 - round($ny0 * $dbu)) <= 1} {
    # south inner edge: a port on the north die edge above it
    odb::dbBox_create $bpin $layer $x0 [expr {$height - ($y1 - $y0)}] $x1 $height
  } else {
    error "notch_access: FAIL, pin $name is on neither inner edge of the notch"
  }
  incr count
}
if {$count == 0} { error "notch_access: FAIL, the abstract has no rec_* pin" }
puts "notch_access: $count rec_* pins, each with a port across the notch"

# ROUTING
set_thread_count $::env(NOTCH_THREADS)
set_routing_layers -signal M2-M7
global_route -verbose
detailed_route -output_drc $out/notch_access.drc -verbose 1
write_db $out/notch_access.odb

set open {}
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL"} { lappend open [$net getName] }
}
set violations 0
if {[file exists $out/notch_access.drc]} {
  set report [open $out/notch_access.drc]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" $line]} { incr violations }
  }
  close $report
} else {
  error "notch_access: FAIL, the router wrote no violation report"
}
if {[llength $open] || $violations} {
  error "notch_access: FAIL, [llength $open] of $count nets unrouted ([lrange $open 0 4]), $violations violations"
}
puts "notch_access: PASS, $count nets routed across the notch, 0 violations"
