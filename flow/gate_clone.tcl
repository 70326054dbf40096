# CLOCK GATE CLONES
# A stage gate drives registers spread over much of the core, so the tree
# below it was five levels deep and its enable met the gate about 1.5 ns
# ahead of the registers' clock. Each gate with more than eight registers
# is cloned here, one copy for each group of up to eight registers found by
# splitting them in half along the longer side until a group is small
# enough. Every copy takes the same clock, enable and scan enable, and is
# placed at its group's centre.
set block [ord::get_db_block]
set group_size 8

proc split_groups {sinks group_size} {
  set count [llength $sinks]
  if {$count <= $group_size} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed {}
  foreach sink $sinks x $xs y $ys {
    lappend keyed [list [expr {$width >= $height ? $x : $y}] $sink]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $entry 1]
  }
  set groups [expr {($count + $group_size - 1) / $group_size}]
  set first [expr {int(round(double($count) * ($groups / 2) / $groups))}]
  return [concat \
    [split_groups [lrange $ordered 0 [expr {$first - 1}]] $group_size] \
    [split_groups [lrange $ordered $first end] $group_size]]
}

set clones 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  if {[llength $sinks] <= $group_size} continue

  set groups [split_groups $sinks $group_size]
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
