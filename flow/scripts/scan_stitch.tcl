proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_port_center {block name} {
  set box [[$block findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The first signal pin of a buffer or tie in the given direction (Input or Output).
proc scan_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm is${direction}Signal]} { return $iterm }
  }
  error "scan_stitch: [$inst getName] has no [string tolower $direction]"
}

# Removes a tie cell whose net has no other load left.
proc scan_drop_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 1} return
  set tie [[lindex [$net getITerms] 0] getInst]
  if {[string match TIE* [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# Follows a net back through buffers to an input port, if one drives it.
proc scan_port_behind {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [scan_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} { return "" }
    set net [[scan_pin [$driver getInst] Input] getNet]
  }
  return ""
}

# Follows a clock net back through buffers, inverters and clock gates to its port.
proc scan_clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [scan_driver $net]
    if {$driver eq ""} { return "undriven net [$net getName]" }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master_name]} {
      set net [[scan_pin $inst Input] getNet]
    } else {
      return "[string map {\\ {}} [$inst getName]] ($master_name)"
    }
    if {$net eq "NULL"} { return "an open input of [$inst getName]" }
  }
  return "a loop at [$net getName]"
}

# Manhattan length of a chain with its port wires.
proc scan_length {order start finish} {
  set length 0
  set here $start
  foreach flop $order {
    set there [lindex $flop 1]
    incr length [expr {abs([lindex $there 0] - [lindex $here 0]) + abs([lindex $there 1] - [lindex $here 1])}]
    set here $there
  }
  incr length [expr {abs([lindex $finish 0] - [lindex $here 0]) + abs([lindex $finish 1] - [lindex $here 1])}]
}

# Orders one chain as a serpentine over columns of equal count, and picks the column count that
# gives the shortest chain with its port wires.
proc scan_order {flops start finish} {
  set by_x [lsort -integer -index {1 0} $flops]
  set count [llength $by_x]
  set best_length -1
  for {set columns 1} {$columns <= 64 && $columns <= $count} {incr columns} {
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
      set first [expr {$column * $count / $columns}]
      set last [expr {($column + 1) * $count / $columns - 1}]
      set part [lsort -integer -index {1 1} [lrange $by_x $first $last]]
      lappend order {*}[expr {$column % 2 ? [lreverse $part] : $part}]
    }
    set length [scan_length $order $start $finish]
    if {$best_length < 0 || $length < $best_length} {
      set best_length $length
      set best_order $order
      set best_columns $columns
    }
  }
  list $best_order $best_length $best_columns
}

# Orders one chain by clock group, each group as a serpentine of its own. Flops that
# share a clock net share a branch of the tree, so the chain crosses from one branch to another
# only once a group, and every other shift path sees the small skew within a branch. Interleaved
# by position alone, the chains crossed branches at almost every flop, and hold repair gave
# 2,627 scan inputs a buffer on the first build at 833 ps. The groups follow each other as a
# serpentine over their centres.
proc scan_order_grouped {flops start finish root} {
  set groups [dict create]
  foreach flop $flops { dict lappend groups [lindex $flop 2] $flop }
  set centres {}
  dict for {net members} $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 1 0}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 1 1}]] / [llength $members]}]
    lappend centres [list $net [list $x $y]]
  }
  set group_order [lindex [scan_order $centres $start $finish] 0]
  set order {}
  set here $start
  for {set index 0} {$index < [llength $group_order]} {incr index} {
    set net [lindex $group_order $index 0]
    set next [expr {$index + 1 < [llength $group_order] ? [lindex $group_order [expr {$index + 1}] 1] : $finish}]
    set part [lindex [scan_order [dict get $groups $net] $here $next] 0]
    lappend order {*}$part
    set here [lindex $part end 1]
  }
  set order [scan_root_ends $order $start $finish $root]
  list $order [scan_length $order $start $finish] [dict size $groups]
}

# A chain's first and last flops are port registers, held near the mean clock arrival. The
# ungated flops nearest the two ports move to the chain's ends, since a gated group at an end
# put its register up to 42 ps after the mean on the first grouped build.
proc scan_root_ends {order start finish root} {
  foreach end {first last} port [list $start $finish] {
    set best -1
    set best_reach 0
    # The last end skips the flop that the first end took, as both ports lie side by side.
    for {set index [expr {$end eq "first" ? 0 : 1}]} {$index < [llength $order]} {incr index} {
      set flop [lindex $order $index]
      if {[lindex $flop 2] ne $root} continue
      set reach [expr {abs([lindex $flop 1 0] - [lindex $port 0]) + abs([lindex $flop 1 1] - [lindex $port 1])}]
      if {$best < 0 || $reach < $best_reach} { set best $index; set best_reach $reach }
    }
    if {$best < 0} continue
    set flop [lindex $order $best]
    set order [lreplace $order $best $best]
    set order [expr {$end eq "first" ? [linsert $order 0 $flop] : [linsert $order end $flop]}]
  }
  return $order
}

# Splits {pin x y} items at the median of their longer side until no group holds more than size.
proc scan_clusters {items size} {
  if {[llength $items] <= $size} { return [list $items] }
  set xs [lsort -integer [lmap item $items {lindex $item 1}]]
  set ys [lsort -integer [lmap item $items {lindex $item 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {int(ceil([llength $items] / double($size) / 2.0)) * $size}]
  concat [scan_clusters [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [scan_clusters [lrange $sorted $half end] $size]
}

# The body runs in a proc so that the stage script's own variables are left alone.
proc scan_stitch_chains {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set core_chains 7
  set first_stage_pattern {*sync/stage1*}
  if {[info exists ::env(SCAN_CHAIN_FILE)]} {
    set chain_file $::env(SCAN_CHAIN_FILE)
  } else {
    set chain_file $::env(FLOW_DIR)/scan_chains.txt
  }

  set enable_net [[$block findBTerm scan_en] getNet]
  if {$enable_net eq "NULL"} { error "scan_stitch: scan_en has no net" }

  # SCAN ENABLES
  # Clock gates take scan_en as their test enable in the RTL. Any that lost it is put back.
  # Timing-driven placement may have kept buffers on scan_en, which count as the port.
  set rewired 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match ICG* $master_name] && ![string match SDFH* $master_name]} continue
    set enable [$inst findITerm SE]
    set old [$enable getNet]
    if {$old eq "NULL" || [scan_port_behind $old] ne "scan_en"} {
      puts "scan_stitch: SE of [string map {\\ {}} [$inst getName]] was on [expr {$old eq "NULL" ? "no net" : [$old getName]}], now on scan_en"
      $enable disconnect
      $enable connect $enable_net
      incr rewired
    }
  }

  # CLOCK DOMAINS
  set core {}
  set axil {}
  set roots [dict create]
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    if {![string match SDFH* $master_name]} continue
    if {[string match $first_stage_pattern $name]} {
      error "scan_stitch: $name is a synchronizer first stage and must stay a plain flop"
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} { error "scan_stitch: $name has no clock" }
    if {![dict exists $roots [$clock_net getName]]} {
      dict set roots [$clock_net getName] [scan_clock_port $clock_net]
    }
    set root [dict get $roots [$clock_net getName]]
    switch -- $root {
      clk { lappend core [list $inst [scan_center $inst] [$clock_net getName]] }
      axil_clk { lappend axil [list $inst [scan_center $inst] [$clock_net getName]] }
      default { error "scan_stitch: the clock of $name comes from $root, not from clk or axil_clk" }
    }
  }
  if {[llength $core] < $core_chains || [llength $axil] == 0} {
    error "scan_stitch: [llength $core] clk flops and [llength $axil] axil_clk flops are too few for the chains"
  }

  # CHAIN MEMBERS
  # The clk flops are cut into strips of equal count from west to east, so that chain numbers
  # rise in the same direction as the scan ports on the south edge.
  set core [lsort -integer -index {1 0} $core]
  set members {}
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * [llength $core] / $core_chains}]
    set last [expr {($chain + 1) * [llength $core] / $core_chains - 1}]
    lappend members [lrange $core $first $last]
  }
  lappend members $axil

  # STITCH
  set listing [open $chain_file w]
  puts $listing "chain order instance"
  set chain 0
  foreach flops $members {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "scan_stitch: chain $chain has no scan ports" }
    set root_net [[[$block findBTerm [expr {$chain == $core_chains ? "axil_clk" : "clk"}]] getNet] getName]
    lassign [scan_order_grouped $flops [scan_port_center $block "scan_in\[$chain\]"] \
      [scan_port_center $block "scan_out\[$chain\]"] $root_net] order length groups

    set previous [$scan_in getNet]
    set position 0
    foreach flop $order {
      set inst [lindex $flop 0]
      set serial [$inst findITerm SI]
      set old [$serial getNet]
      if {$old ne "NULL"} {
        $serial disconnect
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
      }
      $serial connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "scan_chain${chain}_$position"]
      }
      set previous [$output getNet]
      puts $listing "$chain $position [string map {\\ {}} [$inst getName]]"
      incr position
    }

    # SCAN OUT
    # The RTL ties scan_out low through a buffer, which stays as the port's driver with its
    # input moved to the chain's last QN. A tie that drives the port itself gives way to a new buffer.
    set port_net [$scan_out getNet]
    set driver [scan_driver $port_net]
    if {$driver ne "" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      set input [scan_pin [$driver getInst] Input]
      set old [$input getNet]
      $input disconnect
      scan_drop_tie $old
    } else {
      if {$driver ne ""} {
        set tie [$driver getInst]
        if {![string match TIE* [[$tie getMaster] getName]]} {
          error "scan_stitch: scan_out\[$chain\] is driven by [[$tie getMaster] getName], not by a tie"
        }
        $driver disconnect
        set used 0
        foreach iterm [$tie getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set used 1 }
        }
        if {!$used} { odb::dbInst_destroy $tie }
      }
      set last [lindex $order end 0]
      regexp {_ASAP7_75t_(L|R|SL)$} [[$last getMaster] getName] -> vt
      set buffer [odb::dbInst_create $block [$db findMaster "BUFx2_ASAP7_75t_$vt"] "scan_out_buffer$chain"]
      $buffer setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm Y] connect $port_net
      set input [$buffer findITerm A]
    }
    $input connect $previous

    puts [format "scan_stitch: chain %d of %d flops in %d clock groups, %.0f um, first %s, last %s" \
      $chain [llength $order] $groups [expr {double($length) / $dbu}] \
      [string map {\\ {}} [[lindex $order 0 0] getName]] [string map {\\ {}} [[lindex $order end 0] getName]]]
    incr chain
  }
  close $listing

  # SCAN ENABLE TREE
  # Timing-driven placement leaves scan_en on a string of some 35 buffers, 2.1 ns long where
  # the constraints allow one core period. Those buffers give way to a tree over clusters of
  # nearby enable pins.
  set old_buffers {}
  set sinks {}
  set nets [list $enable_net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend old_buffers $inst
        set output [[scan_pin $inst Output] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      } else {
        lappend sinks $iterm
      }
    }
  }
  set old_nets [lmap inst $old_buffers {
    set net [[scan_pin $inst Output] getNet]
    expr {$net eq "NULL" ? [continue] : $net}
  }]
  foreach iterm $sinks { $iterm disconnect }
  foreach inst $old_buffers { odb::dbInst_destroy $inst }
  foreach net $old_nets { odb::dbNet_destroy $net }

  set fanout 16
  set leaf_fanout 32
  set items [lmap iterm $sinks {list $iterm {*}[scan_center [$iterm getInst]]}]
  set level 0
  set added 0
  while {[llength $items] > $fanout} {
    set master [$db findMaster [expr {$level == 0 ? "BUFx4f_ASAP7_75t_L" : "BUFx12f_ASAP7_75t_L"}]]
    set next {}
    set index 0
    foreach cluster [scan_clusters $items [expr {$level == 0 ? $leaf_fanout : $fanout}]] {
      set x [expr {round([tcl::mathop::+ {*}[lmap item $cluster {lindex $item 1}]] / double([llength $cluster]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap item $cluster {lindex $item 2}]] / double([llength $cluster]))}]
      set buffer [odb::dbInst_create $block $master "scan_en_buffer_${level}_$index"]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block "scan_en_${level}_$index"]
      [$buffer findITerm Y] connect $net
      foreach item $cluster { [lindex $item 0] connect $net }
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
      incr added
    }
    set items $next
    incr level
  }
  foreach item $items { [lindex $item 0] connect $enable_net }
  puts "scan_stitch: scan_en tree of $added buffers in $level levels replaces [llength $old_buffers], for [llength $sinks] pins"
  puts "scan_stitch: $rewired scan enables rewired, chains listed in $chain_file"
}

scan_stitch_chains
