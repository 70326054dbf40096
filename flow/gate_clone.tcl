# CLOCK GATE CLONES
# A stage gate drives registers spread over much of the core, so the tree
# below it was five levels deep and its enable met the gate about 1.5 ns
# ahead of the registers' clock. Each gate is cloned here, one copy for
# each group of up to eight registers within 200 um (width plus height),
# which also splits the register file bytes that spread over 300 um. Every
# copy takes the same clock, enable and scan enable, and is placed at its
# group's centre.
set block [ord::get_db_block]
set group_size 8
set ::clone_min_gap [expr {10 * [$block getDbUnitsPerMicron]}]
set ::clone_max_span [expr {200 * [$block getDbUnitsPerMicron]}]

# Splits the sinks at the widest gap along either side, so that a group
# never straddles a macro row or a channel. Where no gap is wider than
# 10 um, the split is at the median of the longer side.
proc split_groups {sinks group_size} {
  set count [llength $sinks]
  set span 0
  foreach axis {1 2} {
    set positions {}
    foreach sink $sinks {
      lappend positions [lindex [$sink getAvgXY] $axis]
    }
    set span [expr {$span + [tcl::mathfunc::max {*}$positions] - [tcl::mathfunc::min {*}$positions]}]
  }
  if {$count == 1 || ($count <= $group_size && $span <= $::clone_max_span)} {
    return [list $sinks]
  }
  set best_gap -1
  foreach axis {1 2} {
    set keyed {}
    foreach sink $sinks {
      set position [$sink getAvgXY]
      lappend keyed [list [lindex $position $axis] $sink]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set extent [expr {[lindex $keyed end 0] - [lindex $keyed 0 0]}]
    set split [expr {$count / 2}]
    set gap 0
    for {set index 1} {$index < $count} {incr index} {
      set step [expr {[lindex $keyed $index 0] - [lindex $keyed [expr {$index - 1}] 0]}]
      if {$step > $gap} {
        set gap $step
        set split $index
      }
    }
    if {$gap < $::clone_min_gap} {
      set split [expr {$count / 2}]
      set gap [expr {$extent / 1000}]
    }
    if {$gap > $best_gap} {
      set best_gap $gap
      set best_split $split
      set best_order {}
      foreach entry $keyed {
        lappend best_order [lindex $entry 1]
      }
    }
  }
  return [concat \
    [split_groups [lrange $best_order 0 [expr {$best_split - 1}]] $group_size] \
    [split_groups [lrange $best_order $best_split end] $group_size]]
}

set clones 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  set groups [split_groups $sinks $group_size]
  if {[llength $groups] == 1} continue
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set copy $gate
      set net $gated_net
    } else {
      set name "[$gate getName]_clone_$index"
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "${name}_gclk"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        $sink disconnect
        $sink connect $net
      }
      incr clones
    }
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign [$sink getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $copy setPlacementStatus PLACED
    incr index
  }
  puts "clock gate [$gate getName]: [llength $sinks] registers, [llength $groups] copies"
}
puts "clock gate clones added: $clones"
global_connect
