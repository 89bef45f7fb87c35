# The body runs in a proc so that the stage script's own variables are left alone.
proc scan_swap_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  set enable_port [$block findBTerm scan_en]
  if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
    error "scan_swap: the block has no connected scan_en port"
  }
  set enable_net [$enable_port getNet]

  # FLOPS
  # Synchronizer first stages stay plain flops outside the chains, so that each one keeps its
  # second stage as its only load.
  set first_stage_pattern {*sync/stage1*}
  set flops {}
  set first_stages {}
  set foreign {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^DFFHQN(x[123])_ASAP7_75t_(L|R|SL)$} $master_name -> size vt]} {
      if {[string match $first_stage_pattern $name]} {
        lappend first_stages $name
      } else {
        lappend flops [list $inst "SDFH${size}_ASAP7_75t_$vt"]
      }
    } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
      lappend foreign "$name ($master_name)"
    }
  }
  if {[llength $foreign]} {
    error "scan_swap: [llength $foreign] sequential cells have no SDFH twin: [lrange $foreign 0 9]"
  }
  if {[llength $first_stages] == 0} {
    error "scan_swap: no synchronizer first stage matches $first_stage_pattern"
  }

  # SWAP
  # The pin sets differ, so swapMaster cannot be used. The new cell takes the old one's name,
  # connections and place. SI gets a net of its own until the chains are stitched.
  set index 0
  foreach flop $flops {
    lassign $flop inst scan_master_name
    set scan_master [$db findMaster $scan_master_name]
    if {$scan_master eq "NULL"} { error "scan_swap: master $scan_master_name is not loaded" }
    set name [$inst getName]
    $inst rename "${name}_unscanned"
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    [$scan_inst findITerm SI] connect [odb::dbNet_create $block "scan_si_$index"]
    if {[$inst isPlaced]} {
      set box [$inst getBBox]
      $scan_inst setOrient [$inst getOrient]
      $scan_inst setLocation [$box xMin] [$box yMin]
      $scan_inst setPlacementStatus [$inst getPlacementStatus]
    }
    if {[$inst getGroup] ne "NULL"} { [$inst getGroup] addInst $scan_inst }
    $scan_inst setDoNotTouch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst
    incr index
  }

  puts "scan_swap: $index flops replaced by SDFH, [llength $first_stages] synchronizer first stages kept plain:"
  foreach name [lsort $first_stages] { puts "scan_swap:   $name" }
}

scan_swap_flops
