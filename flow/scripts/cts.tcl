source [file join [file dirname [info script]] load.tcl]
set report_procs_only 1
source [file join [file dirname [info script]] report.tcl]
load_stage 3_place.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The platform's clock wire estimate is 51 ohm/um; the tree runs on M5 and above, at 19.
set_wire_rc -clock -layer M5

# MACRO CLOCKS OFF THE TREE
# The tree builder would give the SRAMs a tree of their own, clocked well ahead of their flops.
# Their clock pins are taken off here and hung on the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set pin [$inst findITerm clk]
  lappend macro_clocks [list $inst [$pin getNet]]
  puts "macro [$inst getName] clocked by [[$pin getNet] getName]"
  $pin disconnect
}

# TREE
set tree_buffer $::env(CTS_BUFFER)
set leaf_buffer $::env(CTS_LEAF_BUFFER)
set tree_buffers [list $tree_buffer $leaf_buffer]
repair_clock_inverters
clock_tree_synthesis -buf_list $tree_buffer -root_buf $tree_buffer -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -sink_clustering_buffer $leaf_buffer -repair_clock_nets
estimate_parasitics -placement

set clock_tree_built 1
read_sdc $flow_sdc

# FAR SINKS
# A gated clock with few registers gets a single leaf, however far apart they are. The cost
# block's pair clock reached three bit-slice registers 120 um west of the other seventeen, with
# 112 ps of clock-pin slew at the typical corner against a limit of 60. Each leaf's sinks
# farther than split_reach from its median sink are grouped, and each group gets a tree buffer
# of its own at the group's middle. It is driven from the leaf buffer's input, beside the leaf:
# driven from the leaf net, it put its registers a buffer's delay, 32 ps at SS, behind the rest,
# and one of them was the latest port register of the block.
set split_reach 30.0
set split_index 0
proc leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $sinks
}
proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
proc reach {x0 y0 x1 y1} { expr {(abs($x0 - $x1) + abs($y0 - $y1)) / double($::dbu)} }

# Splits {pin x y} sinks into groups within split_reach of each group's first sink.
proc reach_groups {sinks} {
  set groups {}
  while {[llength $sinks]} {
    lassign [lindex $sinks 0] - gx gy
    lappend groups [lmap s $sinks {expr {[reach [lindex $s 1] [lindex $s 2] $gx $gy] <= $::split_reach ? $s : [continue]}}]
    set sinks [lmap s $sinks {expr {[reach [lindex $s 1] [lindex $s 2] $gx $gy] > $::split_reach ? $s : [continue]}}]
  }
  return $groups
}

# A buffer of the master at the centre of a group of sinks, driven by the net, with a clock net
# of its own that takes the group. Returns the buffer and the centre.
proc group_buffer {master name net_name net group} {
  set cx [expr {[tcl::mathop::+ {*}[lmap s $group {lindex $s 1}]] / [llength $group]}]
  set cy [expr {[tcl::mathop::+ {*}[lmap s $group {lindex $s 2}]] / [llength $group]}]
  set buffer [odb::dbInst_create $::block $master $name]
  set buffer_net [odb::dbNet_create $::block $net_name]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffer_net
  foreach s $group { set iterm [lindex $s 0]; $iterm disconnect; $iterm connect $buffer_net }
  $buffer setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  list $buffer $cx $cy
}
# A split buffer drives a long wire, so it is a tree buffer.
set buffer_master [[ord::get_db] findMaster $tree_buffer]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $tree_buffers} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set sinks [leaf_sinks $net]
  if {[llength $sinks] < 2} continue
  if {[llength [lsearch -all -inline -glob [lmap s $sinks {[[[lindex $s 0] getInst] getMaster] getName}] BUF*]]} continue
  set mx [median [lmap s $sinks {lindex $s 1}]]
  set my [median [lmap s $sinks {lindex $s 2}]]
  set far [lmap s $sinks {expr {[reach [lindex $s 1] [lindex $s 2] $mx $my] > $split_reach ? $s : [continue]}}]
  # A clock gate stays on its leaf: its own tree follows it, and a split buffer ahead of it
  # delayed every register behind it. On the clean rebuild one put 45 ps more insertion on the
  # reference row's gate, whose registers launch the block's worst paths.
  set far [lmap s $far {expr {[string match ICG* [[[[lindex $s 0] getInst] getMaster] getName]] ? [continue] : $s}}]
  foreach group [reach_groups $far] {
    lassign [group_buffer $buffer_master clksplit_$split_index clksplitnet_$split_index \
      [[$inst findITerm A] getNet] $group] split cx cy
    puts [format "leaf %s: %d sinks %.1f um from the median of %d go to %s" [$net getName] \
      [llength $group] [reach $cx $cy $mx $my] [llength $sinks] [$split getName]]
    incr split_index
  }
}
puts "far sinks: $split_index split buffers"

# SINKS ON THE TRUNK
# The tree builder can hang a register straight on a trunk net beside the leaf buffers it drives.
# Such a register sees the trunk's long wire (u_seq/cur_load read 98.6 ps of clock slew at SS on
# the first build at 833 ps) and arrives a leaf buffer's delay ahead of its neighbours. Each
# group of them within split_reach gets a leaf buffer of its own, driven from the trunk.
set trunk_index 0
set leaf_master [[ord::get_db] findMaster $leaf_buffer]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $tree_buffers} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set sinks [leaf_sinks $net]
  set masters [lmap s $sinks {[[[lindex $s 0] getInst] getMaster] getName}]
  if {![llength [lsearch -all -inline -glob $masters BUF*]]} continue
  set registers [lmap s $sinks {
    set name [[[[lindex $s 0] getInst] getMaster] getName]
    expr {[regexp {^(BUF|INV|ICG)} $name] ? [continue] : $s}
  }]
  foreach group [reach_groups $registers] {
    set leaf [lindex [group_buffer $leaf_master clktrunkleaf_$trunk_index clktrunkleafnet_$trunk_index \
      $net $group] 0]
    puts [format "trunk %s: %d registers go to %s" [$net getName] [llength $group] [$leaf getName]]
    incr trunk_index
  }
}
puts "sinks on the trunk: $trunk_index leaf buffers"

# LEAF BUFFERS
# Legalization can leave a leaf buffer far from its registers (one sat 50 um off, in a macro
# channel, and gave 86 ps of clock slew at the typical corner). Such buffers go back to the
# middle of their sinks.
set leaf_reach 15.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $tree_buffers} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set xs {}
  set ys {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    # A split buffer leaves its leaf a leaf, and the leaf buffer stays with the near sinks.
    if {[string match clksplit_* [[$iterm getInst] getName]]} continue
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { set leaf 0 }
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {!$leaf || ![llength $xs]} continue
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lassign [$inst getLocation] buffer_x buffer_y
  if {(abs($x - $buffer_x) + abs($y - $buffer_y)) / double($dbu) > $leaf_reach} {
    puts [format "leaf buffer %s moved %.1f um to its %d sinks" [$inst getName] \
      [expr {(abs($x - $buffer_x) + abs($y - $buffer_y)) / double($dbu)}] [llength $xs]]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  }
}

estimate_parasitics -placement

# LEAF SIZES
# A leaf buffer whose clock pins see more than leaf_slew at the slow corner is upsized, one size
# a pass. The limit is 60 ps at the typical corner, which the slow corner reads about 1.3 times
# higher, and routing adds a few ps: a BUFx4 leaf of the first trial gave 76 ps at SS.
set leaf_slew 55.0
set leaf_sizes [list $leaf_buffer BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L $tree_buffer]
for {set pass 0} {$pass < 3} {incr pass} {
  set upsized 0
  foreach inst [$block getInsts] {
    set size [lsearch -exact [lrange $leaf_sizes 0 end-1] [[$inst getMaster] getName]]
    if {$size < 0} continue
    set worst 0.0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} { error "no timing pin for a sink of [$inst getName]" }
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= $leaf_slew} continue
    $inst swapMaster [[ord::get_db] findMaster [lindex $leaf_sizes [expr {$size + 1}]]]
    incr upsized
  }
  puts "leaf sizes: pass $pass upsized $upsized leaf buffers"
  if {!$upsized} break
  estimate_parasitics -placement
}

# MACRO CLOCK TAPS
# Each SRAM gets a tree buffer of its own beside its clock pin, fed from the ungated tree net
# whose arrival at the fast corner puts the SRAM MACRO_CLOCK_LEAD ahead of the mean of the
# flops that drive its inputs. The SRAM inputs need 50 ps of hold and had 15 ps too little at
# the fast corner with ideal clocks, while their setup slack at the slow corner was over 400 ps,
# so a lead costs nothing and saves hold buffers. Taps farther than tap_reach are not used, so
# that the feed wire stays short.
set macro_clock_lead $::env(MACRO_CLOCK_LEAD)
set macro_buffer_delay 50.0
set tap_reach 90.0
set buffer_master [[ord::get_db] findMaster $tree_buffer]

# Clock arrival at the fast corner in ps, midway between early and late, as the SDC measures it.
proc clock_arrival_at {name} {
  sta::worst_slack_cmd max
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { return 0.0 }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk ff]} { return "" }
  return [expr {1e12 * [dict get $times clk ff]}]
}

# Nets of the ungated tree below root, through buffers only.
proc tree_nets {root} {
  set nets [list $root]
  set todo [list $root]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || [string match macro_clk* [$inst getName]]} continue
      set output [[$inst getMaster] findMTerm Y]
      if {$output eq "NULL" || [[$inst findITerm Y] getNet] eq "NULL"} continue
      lappend nets [[$inst findITerm Y] getNet]
      lappend todo [[$inst findITerm Y] getNet]
    }
  }
  return $nets
}

proc driver_term {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return [lindex [$net getBTerms] 0]
}

# The candidate {net arrival reach} nearest the target arrival within tap_reach of the pin.
proc best_tap {candidates target pin_x pin_y} {
  set best {}
  set best_cost 1e9
  foreach candidate $candidates {
    lassign $candidate net arrival x y
    set reach [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($::dbu)}]
    set cost [expr {abs($arrival - $target) + ($reach > $::tap_reach ? 1000.0 + $reach : 0.0)}]
    if {$cost < $best_cost} { set best_cost $cost; set best [list $net $arrival $reach] }
  }
  return $best
}

proc place_feed {feed net} {
  set box [[driver_term $net] getBBox]
  $feed setLocation [$box xMax] [$box yMin]
  $feed setPlacementStatus PLACED
}

set register_clock_of {}
foreach pin [sta::all_registers -clock_pins] {
  dict set register_clock_of [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
}

set candidates {}
foreach entry $macro_clocks {
  set root [lindex $entry 1]
  if {[dict exists $candidates [$root getName]]} continue
  set found {}
  foreach net [tree_nets $root] {
    set term [driver_term $net]
    if {$term eq ""} continue
    if {[string match *dbITerm* $term]} {
      set arrival [clock_arrival_at [[$term getInst] getName]/[[$term getMTerm] getName]]
    } else {
      set arrival 0.0
    }
    if {$arrival eq ""} continue
    set box [$term getBBox]
    lappend found [list $net $arrival [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  dict set candidates [$root getName] $found
}

set index 0
set taps {}
foreach entry $macro_clocks {
  lassign $entry inst root
  set name [$inst getName]
  set inputs [lmap pin [get_pins -of_objects [get_cells $name]] {
    expr {[get_property $pin direction] eq "input" && ![string match */clk [get_full_name $pin]] ? $pin : [continue]}
  }]
  set launch {}
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
    set cell_name [get_full_name $cell]
    if {[dict exists $register_clock_of $cell_name]} {
      set arrival [clock_arrival_at [dict get $register_clock_of $cell_name]]
      if {$arrival ne ""} { lappend launch $arrival }
    }
  }
  if {![llength $launch]} { error "no register drives the inputs of $name" }
  set launch_mean [expr {[tcl::mathop::+ {*}$launch] / [llength $launch]}]
  set target [expr {$launch_mean - $macro_clock_lead - $macro_buffer_delay}]

  set clock_pin [$inst findITerm clk]
  set pin_box [$clock_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  lassign [best_tap [dict get $candidates [$root getName]] $target $pin_x $pin_y] best best_arrival best_reach

  # The buffer goes 3 um into the channel beside the clock pin; legalization moves it onto a row.
  set macro_box [$inst getBBox]
  set side [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
  set buffer_x [expr {$pin_x + $side * 3 * $dbu - ($side < 0 ? [$buffer_master getWidth] : 0)}]
  set buffer_y [expr {min($pin_y, [[$block getCoreArea] yMax] - [$buffer_master getHeight])}]
  set buffer [odb::dbInst_create $block $buffer_master macro_clkbuf_$index]
  set net [odb::dbNet_create $block macro_clknet_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED

  # A feed buffer beside the tap's driver drives the wire to the SRAM, so that the tap net gains
  # one buffer input and its registers keep their arrival.
  set feed [odb::dbInst_create $block $buffer_master macro_clkfeed_$index]
  set feed_net [odb::dbNet_create $block macro_clkfeednet_$index]
  $feed_net setSigType CLOCK
  [$feed findITerm A] connect $best
  [$feed findITerm Y] connect $feed_net
  [$buffer findITerm A] connect $feed_net
  place_feed $feed $best
  puts [format "macro %s: %d launch flops at %.1f ps, tap %s at %.1f ps, %.1f um away" \
    $name [llength $launch] $launch_mean [$best getName] $best_arrival $best_reach]
  lappend taps [list $inst $feed $launch_mean $best_arrival $pin_x $pin_y]
  incr index
}

# The feed wire and the SRAM's 25 fF pin make the buffer slower than assumed, so each tap is
# chosen once more with the delay measured through its own buffer.
estimate_parasitics -placement
foreach tap $taps {
  lassign $tap inst buffer launch_mean tap_arrival pin_x pin_y
  set name [$inst getName]
  set delay [expr {[clock_arrival_at $name/clk] - $tap_arrival}]
  set target [expr {$launch_mean - $macro_clock_lead - $delay}]
  set root [lindex [lsearch -exact -inline -index 0 $macro_clocks $inst] 1]
  lassign [best_tap [dict get $candidates [$root getName]] $target $pin_x $pin_y] best best_arrival best_reach
  set input [$buffer findITerm A]
  if {[$input getNet] ne $best} {
    $input disconnect
    $input connect $best
    place_feed $buffer $best
  }
  puts [format "macro %s: buffer and feed %.1f ps, tap %s at %.1f ps, %.1f um away" \
    $name $delay [$best getName] $best_arrival $best_reach]
}
global_connect
detailed_placement
estimate_parasitics -placement

foreach entry $macro_clocks {
  set name [[lindex $entry 0] getName]
  puts [format "macro %s: clock at %.1f ps at the fast corner" $name [clock_arrival_at $name/clk]]
}
report_stage 4_cts_tree

# REPAIR
# Both corners are loaded, so each pass repairs setup at SS and hold at SS and FF together.
# The hold margin covers the gap to sign-off's extraction and to flat timing at the top.
# Slew is repaired to 10% under the Liberty limit: routing added up to 18 ps to six pins that
# the placement estimate had just under it.
repair_design -slew_margin 10
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose
# Hold repair may use the delay cells, which the platform bars only for their weak drive.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 30 -verbose
set_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_*}]

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_stage 4_cts

write_db $flow_dir/4_cts.odb
