# BRANCH STAGES
proc pad_behind {inst name} {
  set output [$inst findITerm X]
  set net [$output getNet]
  set pad_net [odb::dbNet_create [ord::get_db_block] ${name}_in]
  $pad_net setSigType CLOCK
  set pad [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_4] $name]
  lassign [$inst getLocation] x y
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
  $output disconnect
  $output connect $pad_net
  [$pad findITerm A] connect $pad_net
  [$pad findITerm X] connect $net
  return $pad
}

# Takes out the buffer that the instance drives, where it is the only load.
proc remove_behind {inst} {
  set output [$inst findITerm X]
  set net [$output getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set stage [$iterm getInst]
    }
  }
  set downstream [[$stage findITerm X] getNet]
  $output disconnect
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $net
  $output connect $downstream
}

# SRAM BRANCH
proc sram_pin_arrivals {} {
  set arrivals {}
  foreach pin [get_pins */A_CLK] {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict set arrivals [file dirname [get_full_name $pin]] [expr {[dict get $times clk slow] * 1e9}]
  }
  return $arrivals
}

proc sram_offset {arrivals} {
  set values [dict values $arrivals]
  return [expr {[mean_clock_arrival clk slow] - [tcl::mathop::+ {*}$values] / [llength $values]}]
}

# REGISTER GROUPS
# Takes out the buffer that drives the input of the instance.
proc remove_ahead {inst} {
  set input [$inst findITerm A]
  set net [$input getNet]
  set stage [[$net getFirstOutput] getInst]
  set upstream [[$stage findITerm A] getNet]
  $input disconnect
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $net
  $input connect $upstream
}

proc free_registers {} {
  set free [dict create]
  set nets [list [[ord::get_db_block] findNet clk_regs]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        set next [[$inst findITerm X] getNet]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        dict set free [string map {\\ ""} "[$inst getName]/CLK"] 1
      }
    }
  }
  return $free
}

proc register_group_means {free} {
  set sums {free 0.0 gated 0.0}
  set counts {free 0 gated 0}
  foreach pin [all_registers -clock_pins -clock clk] {
    set name [get_full_name $pin]
    if {[string match */A_CLK $name] || [string match */B_CLK $name]} continue
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times clk slow]} continue
    set group [expr {[dict exists $free $name] ? "free" : "gated"}]
    dict set sums $group [expr {[dict get $sums $group] + [dict get $times clk slow] * 1e9}]
    dict incr counts $group
  }
  return [list [expr {[dict get $sums free] / max(1, [dict get $counts free])}] \
    [expr {[dict get $sums gated] / max(1, [dict get $counts gated])}] \
    [dict get $counts free] [dict get $counts gated]]
}

# FREE REGISTER ROOT
# With one leaf buffer under each clock gate, the gated registers come
# earlier than the free ones, which sit behind the builder's delay stages
# (base trial of this tree: 2.69 against 3.35 ns at slow). The stages ahead
# of the free-register root are taken out first, while the free mean is
# later than the gated mean by more than three quarters of a stage, so that
# each gated leaf net is not padded on its own.
proc trim_register_root {timing label} {
  set block [ord::get_db_block]
  set regs_root [[[$block findNet clk_regs] getFirstOutput] getInst]
  set free [free_registers]
  set stage_delay 0.11
  for {set step 0} {$step <= 8} {incr step} {
    eval $timing
    sta::worst_slack_cmd max
    lassign [register_group_means $free] free_mean gated_mean free_count gated_count
    puts [format "Register tree %s after %d steps: free %d at %.3f ns, gated %d at %.3f ns" \
      $label $step $free_count $free_mean $gated_count $gated_mean]
    set driver [[[$regs_root findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} break
    if {$free_mean - $gated_mean <= 0.75 * $stage_delay} break
    puts "Taking out [[$driver getInst] getName] ahead of [$regs_root getName]"
    remove_ahead $regs_root
  }
}

# REGISTER SKEW
# The tree builder treats each gated clock net as a tree of its own, so the
# registers behind a clock gate come a gate and a buffer level later than
# the free ones: r08 had two groups, at 3.00 to 3.15 ns and at 3.20 to
# 3.67 ns at slow, against a budget of CLOCK_SKEW_BUDGET. Each leaf net
# whose registers come early gets pads ahead of its driver, in the same
# place, until its mean is within 70 % of the budget of the latest
# registers, which leaves the rest for the spread inside a leaf net. The
# latest are taken at the 99th percentile, so that a few outliers do not
# set the target. On the base of r08 this took the spread from 0.68 to
# 0.35 ns with about 1,600 pads, on placement estimates.
proc register_leaf_nets {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    if {[string match clk_sram_* [$net getName]]} continue
    set registers {}
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![string match *gcp* $master]} {
        lappend registers [string map {\\ ""} "[[$iterm getInst] getName]/CLK"]
      }
    }
    if {[llength $registers]} {
      lappend leaves [list $net $registers]
    }
  }
  return $leaves
}

proc register_arrivals {} {
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins -clock clk] {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict exists $times clk slow]} {
      dict set arrivals [get_full_name $pin] [expr {[dict get $times clk slow] * 1e9}]
    }
  }
  return $arrivals
}

proc balance_register_skew {budget} {
  set block [ord::get_db_block]
  set pad_delay 0.12
  set pads 0
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set arrivals [register_arrivals]
    set all {}
    set leaves {}
    foreach leaf [register_leaf_nets] {
      lassign $leaf net registers
      set times {}
      foreach name $registers {
        if {![dict exists $arrivals $name]} continue
        lappend times [dict get $arrivals $name]
        lappend all [dict get $arrivals $name]
      }
      if {[llength $times]} {
        lappend leaves [list $net [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
      }
    }
    set sorted [lsort -real $all]
    set latest [lindex $sorted [expr {int(0.99 * ([llength $sorted] - 1))}]]
    set target [expr {$latest - 0.7 * $budget}]
    if {$round > 0} {
      set shifts {}
      foreach leaf $leaves {
        lassign $leaf net mean
        if {[dict exists $added [$net getName]]} {
          lassign [dict get $added [$net getName]] count before
          lappend shifts [expr {($mean - $before) / $count}]
        }
      }
      if {[llength $shifts]} {
        set pad_delay [expr {max(0.05, [tcl::mathop::+ {*}$shifts] / [llength $shifts])}]
      }
    }
    set added [dict create]
    foreach leaf $leaves {
      lassign $leaf net mean
      set count [expr {int(($target - $mean) / $pad_delay + 0.5)}]
      if {$count <= 0} continue
      set head [[$net getFirstOutput] getInst]
      for {set pad 0} {$pad < $count} {incr pad} {
        pad_input $head clk_skew_pad_[incr pads] sg13g2_buf_4
        set head [$block findInst clk_skew_pad_$pads]
      }
      dict set added [$net getName] [list $count $mean]
    }
    puts [format "Register skew round %d: %.3f to %.3f ns (99th percentile), pad %.3f ns, %d leaf nets padded, %d pads" \
      $round [lindex $sorted 0] $latest $pad_delay [dict size $added] $pads]
    if {![dict size $added]} break
  }
  global_connect
}
