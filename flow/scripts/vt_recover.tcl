# Vt recovery on the routed database: SLVT cells of the data paths become their RVT twins where
# setup at SS keeps the margin. A twin has the same outline and pins, so no wire changes and the
# extracted parasitics stay valid. Clock-tree cells, clock gates and registers keep their flavour.
source [file join [file dirname [info script]] routed.tcl]
set source $::env(VT_SOURCE)
set round $::env(VT_ROUND)
set margin $::env(VT_SETUP_MARGIN)
set batch_size 500
load_routed $source
set block [ord::get_db_block]
set db [ord::get_db]
report_stage ${round}_before

# Worst setup slack at SS over the cell's signal pins, in ps.
proc cell_slack {inst} {
  set worst 1e6
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# CANDIDATES
# SLVT combinational cells whose nets are all signal nets, with an RVT twin of equal size.
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(.+)_ASAP7_75t_SL$} $name -> base]} continue
  if {[regexp {^(FILLER|TAPCELL|DECAP|ICG|DFF|SDF|DHL|DLL|ASYNC)} $base]} continue
  set twin [$db findMaster ${base}_ASAP7_75t_R]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} continue
  set clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock 1 }
  }
  if {$clock} continue
  lappend candidates [list $inst $master $twin [cell_slack $inst]]
}
set candidates [lsort -real -decreasing -index 3 $candidates]
set eligible [llength [lmap c $candidates {expr {[lindex $c 3] > $margin ? 1 : [continue]}}]]
puts "vt: [llength $candidates] SLVT data cells, $eligible with more than $margin ps of setup slack at SS"

proc design_slack {} { sta::worst_slack -corner ss -max }

# Pins over their slew limit, at either corner.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[string match "*(VIOLATED)*" $line]} { lappend pins [lindex $line 0] }
  }
  return [lsort -unique $pins]
}

# Paths at SS under the floor: the names of the cells on them.
proc cells_on_paths_under {floor} {
  set cells {}
  foreach path_end [find_timing_paths -path_delay max -corner ss -slack_max $floor \
      -group_path_count 1000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      set name [get_full_name $pin]
      set slash [string last / $name]
      if {$slash > 0} { dict set cells [string range $name 0 [expr {$slash - 1}]] 1 }
    }
  }
  return [dict keys $cells]
}

# SWAP
# Cells go in batches, most slack first. Each cell had more than the margin on every path through
# it, so a swapped cell under the margin after its batch is given back, until none is. The
# design's slack must stay at the margin, or where it started if that was lower.
set start_slack [design_slack]
set floor [expr {min($margin, $start_slack) - 0.05}]
set start_slews [llength [slew_violators]]
set swapped {}
set returned 0
proc give_back {names} {
  upvar swapped swapped returned returned
  set back [dict create]
  foreach name $names { dict set back $name 1 }
  set kept {}
  foreach c $swapped {
    if {[dict exists $back [[lindex $c 0] getName]]} {
      [lindex $c 0] swapMaster [lindex $c 1]
      incr returned
    } else {
      lappend kept $c
    }
  }
  set swapped $kept
}
set report_path 1
for {set first 0} {$first < $eligible} {incr first $batch_size} {
  set batch [lrange $candidates $first [expr {min($first + $batch_size, $eligible) - 1}]]
  set in_batch [dict create]
  foreach c $batch { [lindex $c 0] swapMaster [lindex $c 2]; dict set in_batch [[lindex $c 0] getName] 1 }
  lappend swapped {*}$batch
  set pass 0
  while {1} {
    incr pass
    # A path that a batch pushes under the margin runs through cells of the batch, which are then
    # under the margin too: those go back first, and earlier cells only when none of the batch is.
    set under [lmap c $swapped {expr {[cell_slack [lindex $c 0]] < $margin ? [[lindex $c 0] getName] : [continue]}}]
    set under_batch [lmap name $under {expr {[dict exists $in_batch $name] ? $name : [continue]}}]
    if {[llength $under_batch] > 0} { set under $under_batch }
    if {[llength $under] == 0 && [design_slack] < $floor} {
      if {$report_path} {
        puts "vt: setup at SS under [format %.1f $floor] ps after the batch from $first:"
        report_checks -path_delay max -corner ss -fields {slew cap} -digits 1
        set report_path 0
      }
      set on [dict create]
      foreach name [cells_on_paths_under $floor] { dict set on $name 1 }
      set under [lmap c $swapped {expr {[dict exists $on [[lindex $c 0] getName]] ? [[lindex $c 0] getName] : [continue]}}]
      if {[llength $under] == 0} { error "vt: setup at SS under [format %.1f $floor] ps on paths without a swapped cell" }
    }
    if {[llength $under] == 0} break
    give_back [lsort -unique $under]
  }
  puts [format "vt: batch from %d: %d cells swapped so far, %d given back, %d passes, design slack %.1f ps" \
    $first [llength $swapped] $returned $pass [design_slack]]
}

# SLEW
# A twin drives less: the nets of pins over their limit get their driver back.
set pass 0
while {[llength [set violators [slew_violators]]] > $start_slews} {
  incr pass
  set drivers {}
  foreach pin_name $violators {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { lappend drivers [[$other getInst] getName] }
    }
  }
  set before $returned
  give_back [lsort -unique $drivers]
  if {$returned == $before} { error "vt: [llength $violators] pins over their slew limit, [expr {$start_slews}] before, none driven by a swapped cell" }
}
puts [format "vt: pins over their slew limit %d before and %d after (%d passes)" $start_slews \
  [llength [slew_violators]] $pass]
puts [format "vt: %d cells to RVT, %d given back; setup slack at SS from %.1f to %.1f ps" \
  [llength $swapped] $returned $start_slack [design_slack]]

report_stage $round
write_db $flow_dir/$round.odb
