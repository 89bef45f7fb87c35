source [file join [file dirname [info script]] load.tcl]
load_stage 1_synth.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# CELL AND MACRO AREA
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getName] eq "fakeram_256x64"} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# Flat names keep the hierarchy as an escaped divider (u_rec_bank2\/u_ram).
proc flat_name {inst} { string map {\\/ /} [$inst getName] }
set macros [lsort -command {apply {{a b} {string compare [flat_name $a] [flat_name $b]}}} $macros]
if {[llength $macros] != 8} {
  error "expected 8 fakeram_256x64 instances, found [llength $macros]"
}

# OUTLINE
# The core is notched at its northeast corner, and the die follows it at a margin. The height
# and the margin are multiples of 2.16 um, a whole number of rows and of M4 tracks, so that
# macros flush with the north edge keep their pins on track and the edge rails stay inside the die.
set site_width 0.054
set row_height 0.270
set height_step 2.16
set notch_width_fraction $::env(NOTCH_WIDTH_FRACTION)
set notch_height_fraction $::env(NOTCH_HEIGHT_FRACTION)
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set notched [expr {1.0 - $notch_width_fraction * $notch_height_fraction}]
set height [expr {sqrt($core_area / ($::env(CORE_ASPECT_RATIO) * $notched))}]
set height [expr {round($height / $height_step) * $height_step}]
set width [expr {round($core_area / ($height * $notched) / $site_width) * $site_width}]

# The outline is frozen with the RTL: a frozen size takes the place of the one sized from the
# netlist, which only reports the utilization that it gives.
if {[info exists ::env(CORE_WIDTH)] && $::env(CORE_WIDTH) ne ""} {
  set width $::env(CORE_WIDTH)
  set height $::env(CORE_HEIGHT)
}
set notch_width [expr {round($notch_width_fraction * $width / $site_width) * $site_width}]
set notch_height [expr {round($notch_height_fraction * $height / $row_height) * $row_height}]
set margin $::env(CORE_MARGIN)
set right [expr {$margin + $width}]
set top [expr {$margin + $height}]
set notch_x [expr {$right - $notch_width}]
set notch_y [expr {$top - $notch_height}]
set core_outline [list $margin $margin $right $margin $right $notch_y $notch_x $notch_y $notch_x $top $margin $top]
set die_right [expr {$right + $margin}]
set die_top [expr {$top + $margin}]
set die_notch_x [expr {$notch_x + $margin}]
set die_notch_y [expr {$notch_y + $margin}]
set die_outline [list 0 0 $die_right 0 $die_right $die_notch_y $die_notch_x $die_notch_y $die_notch_x $die_top 0 $die_top]
set outline_area [expr {$width * $height - $notch_width * $notch_height}]
puts [format "floorplan: core %.3f x %.3f um, notch %.3f x %.3f um, area %.1f um2, utilization %.2f%%" \
  $width $height $notch_width $notch_height $outline_area \
  [expr {100.0 * ($cell_area + $macro_area) / $outline_area}]]

initialize_floorplan -die_area $die_outline -core_area $core_outline -site asap7sc7p5t
source $::env(MAKE_TRACKS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# MACRO ROWS
# A facing pair is an MY macro and an R0 macro with their pin edges across the channel; pairs
# abut back to back. Steps are rounded up to whole sites.
set macro_width [expr {[[[lindex $macros 0] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[lindex $macros 0] getMaster] getHeight] / double($dbu)}]
set channel $::env(MACRO_CHANNEL)
set pair_step [expr {ceil(($macro_width + $channel) / $site_width) * $site_width}]
set back_step [expr {ceil($macro_width / $site_width) * $site_width}]
set offsets [list 0 $pair_step [expr {$pair_step + $back_step}] [expr {2 * $pair_step + $back_step}]]
set row_span [expr {[lindex $offsets 3] + $macro_width}]
set orientations {MY R0 MY R0}

set org_banks [lrange $macros 0 3]
set rec_banks [lrange $macros 4 7]
set expected {u_org_bank0/u_ram u_org_bank1/u_ram u_org_bank2/u_ram u_org_bank3/u_ram
  u_rec_bank0/u_ram u_rec_bank1/u_ram u_rec_bank2/u_ram u_rec_bank3/u_ram}
if {[lmap inst $macros {flat_name $inst}] ne [concat {*}$expected]} {
  error "macros are [lmap inst $macros {flat_name $inst}], not $expected"
}

set rec_x [expr {floor(($notch_x - $::env(MACRO_NOTCH_GAP) - $row_span) / $site_width) * $site_width}]
set rec_y [expr {$top - $macro_height}]
set halo $::env(MACRO_HALO)
if {$rec_x < $margin} {
  error [format "reconstruction banks need %.3f um west of the notch and have %.3f" \
    [expr {$row_span + $::env(MACRO_NOTCH_GAP)}] [expr {$notch_x - $margin}]]
}
if {$row_span > $width} {
  error [format "original banks need %.3f um along the south edge and have %.3f" $row_span $width]
}
if {$rec_y - $macro_height - $margin < 2 * $halo + 10 * $row_height} {
  error [format "%.3f um of height leaves no rows between the macro rows" $height]
}

foreach inst $org_banks offset $offsets orientation $orientations {
  place_macro -macro_name [$inst getName] -location [list [expr {$margin + $offset}] $margin] \
    -orientation $orientation -exact
}
foreach inst $rec_banks offset $offsets orientation $orientations {
  place_macro -macro_name [$inst getName] -location [list [expr {$rec_x + $offset}] $rec_y] \
    -orientation $orientation -exact
}
foreach inst $macros {
  set box [$inst getBBox]
  puts [format "macro %s %s at %.3f %.3f to %.3f %.3f" [flat_name $inst] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  $inst setPlacementStatus FIRM
}

# PINS
# ioPlacer stops with a range error on any side constraint of a polygonal die, so the pins are
# spread here, on tracks, along the edges that each interface owns.
set pin_length 0.240
set pin_width 0.024
set track_pitch 0.048
set track_offset 0.012
set corner_gap 2.0

proc interface_pins {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
  }
  return $names
}

# Each segment is {layer fixed start end inward}: an edge at x = fixed (M4) or at y = fixed (M5),
# running from start to end, with the core on its inward side (+1 or -1).
proc spread_pins {names segments} {
  upvar #0 pin_length length pin_width width track_pitch pitch track_offset offset
  set tracks {}
  foreach segment $segments {
    lassign $segment layer fixed start end inward
    set first [expr {int(ceil((min($start, $end) - $offset) / $pitch))}]
    set last [expr {int(floor((max($start, $end) - $offset) / $pitch))}]
    set along {}
    for {set track $first} {$track <= $last} {incr track} {
      lappend along [list $layer $fixed [expr {$offset + $track * $pitch}] $inward]
    }
    lappend tracks {*}[expr {$start > $end ? [lreverse $along] : $along}]
  }
  set count [llength $names]
  if {$count == 0} { error "no pins for segments $segments" }
  if {[llength $tracks] < 2 * $count} { error "$count pins do not fit on [llength $tracks] tracks" }
  set index 0
  foreach name $names {
    lassign [lindex $tracks [expr {int(($index + 0.5) * [llength $tracks] / $count)}]] layer fixed along inward
    incr index
    set depth [expr {$fixed + $inward * $length / 2.0}]
    if {$layer eq $::env(PIN_LAYER_HORIZONTAL)} {
      place_pin -pin_name $name -layer $layer -location [list $depth $along] -pin_size [list $length $width]
    } else {
      place_pin -pin_name $name -layer $layer -location [list $along $depth] -pin_size [list $width $length]
    }
  }
}

set horizontal $::env(PIN_LAYER_HORIZONTAL)
set vertical $::env(PIN_LAYER_VERTICAL)
set macro_top [expr {$margin + $macro_height + $halo + $corner_gap}]
set macro_east [expr {$margin + $row_span + $halo + $corner_gap}]

spread_pins [interface_pins {org_* clk rst_n cmd_*}] \
  [list [list $horizontal 0 $macro_top [expr {$die_top - $corner_gap}] 1]]
spread_pins [interface_pins {res_*}] \
  [list [list $horizontal $die_right $corner_gap [expr {$die_notch_y - $corner_gap}] -1]]
spread_pins [interface_pins {axil_* scan_*}] \
  [list [list $vertical 0 $macro_east [expr {$die_right - $corner_gap}] 1]]
spread_pins [interface_pins {rec_*}] [list \
  [list $horizontal $die_notch_x [expr {$die_top - $corner_gap}] [expr {$die_notch_y + $corner_gap}] -1] \
  [list $vertical $die_notch_y [expr {$die_notch_x + $corner_gap}] [expr {$die_right - $corner_gap}] -1]]

set unplaced [lmap bterm [$block getBTerms] {
  expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}
}]
if {[llength $unplaced]} { error "pins left without a side: $unplaced" }

# TAPS
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) -halo_width_x $halo -halo_width_y $halo

# SCAN FLOPS
source [file join [file dirname [info script]] scan_swap.tcl]

write_db $flow_dir/2_floorplan.odb
