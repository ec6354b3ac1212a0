# Top clock balance helpers read by the balance stage alone

# Route the design globally and read its parasitics
# The balance stage judges the clock branches on the global route's wires,
# with the route stage's layers and derates (flow/mte/global_route.tcl).
# On the fifth and sixth trees the branches' means on those wires differed
# from the tree stage's estimates by -15 to +50 ps, branch by branch (sixth
# tree at SS: clk_seq free registers 662.9 ps estimated, 710.6 ps routed;
# gated 670.6 and 655.3 ps), since the estimate gives every clock wire one
# RC whatever layer it routes on and however far it detours. The resizer's
# own edits need the placement estimate loaded (EST-0104 otherwise), so
# each edit starts from it and the route is run whole again to measure.
proc route_clock_parasitics {} {
  estimate_parasitics -placement
  global_route -allow_congestion -congestion_iterations 15
  estimate_parasitics -global_routing
}

# Nets of a clock's own tree, from its mux down through buffers, with the
# latency at their driver and the driver's place in um. Chains that the
# flow builds to the partitions, the SRAMs and the north strip are left
# out, since their delay is set for the pins at their end. Nets that
# reach a macro are left out too.
proc clock_tree_nets {clock} {
  set mux_pattern [dict get {clk_host *u_host_mux* clk_seq *u_seq_mux*} $clock]
  set nets [list [clock_mux_net $mux_pattern]]
  set found {}
  # Bring the arrivals up to date
  sta::worst_slack -max
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set driver ""
      set macro 0
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } elseif {[[$inst getMaster] isBlock]} {
          set macro 1
        } elseif {[regexp {^BUF} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
      if {$driver eq "" || $macro || [regexp {clock_trunk|clock_chain|north_clock|clock_delay} [[$driver getInst] getName]]} continue
      # The mux's output is the clock's source, with no latency of its own
      if {[regexp {^AO22} [[[$driver getInst] getMaster] getName]]} continue
      set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      dict set found [$net getName] [list [clock_latency $pin] {*}[pin_centre $driver]]
    }
    set nets $next
  }
  return $found
}

# Hang the clock gates whose registers lie late on an earlier net nearby
# A gate whose registers' mean lies more than tolerance ps after the mean
# of all the clock's registers is moved to the nearest net of the clock's
# own tree, within reach um, whose latency puts the gate's registers at up
# to 30 ps before that mean; the balance then pads it up. The sixth tree's
# worst hold misses at FF came from such a gate: lane 0's second-half gate
# of the demux hung on a leaf 60 um away through a wire buffer, and its
# registers clocked 69 ps after the lane's hand-off registers that feed
# them. Returns the names of the nets that the gates left.
proc rehang_late_gates {clock tolerance reach} {
  set block [ord::get_db_block]
  set branches {}
  dict for {key pins} [clock_sink_branches] {
    set own [own_registers $pins]
    if {[lindex $key 0] eq $clock && [llength $own]} {
      dict set branches [lindex $key 1] $own
    }
  }
  lassign [latency_spread [concat {*}[dict values $branches]]] mean
  set tree [clock_tree_nets $clock]
  set left {}
  dict for {branch sinks} $branches {
    set gate [$block findInst $branch]
    if {$gate eq "NULL" || ![regexp {^ICG} [[$gate getMaster] getName]]} continue
    lassign [latency_spread $sinks] branch_mean
    if {$branch_mean - $mean <= $tolerance} continue
    set clk [$gate findITerm CLK]
    set arrival [clock_latency [get_pins $branch/CLK]]
    set need [expr {$mean - ($branch_mean - $arrival)}]
    lassign [pin_centre $clk] x y
    set best ""
    set distance $reach
    dict for {name entry} $tree {
      lassign $entry latency net_x net_y
      if {$latency > $need || $latency < $need - 30.0 || $name eq [[$clk getNet] getName]} continue
      set d [expr {abs($net_x - $x) + abs($net_y - $y)}]
      if {$d < $distance} {
        set best $name
        set distance $d
      }
    }
    if {$best eq ""} {
      puts [format "clock: %s registers at %.1f ps against %.1f ps, no net within %.0f um at %.1f ps or less" \
        $branch $branch_mean $mean $reach $need]
      continue
    }
    lappend left [[$clk getNet] getName]
    $clk disconnect
    $clk connect [$block findNet $best]
    puts [format "clock: %s registers at %.1f ps against %.1f ps, CLK moved from %.1f ps to %s at %.1f ps, %.1f um away" \
      $branch $branch_mean $mean $arrival $best [lindex [dict get $tree $best] 0] $distance]
  }
  return $left
}

# Take delay buffers off a clock's free registers where they lie late
# The tree builder delays the free registers' tree with a chain of
# buffers (delaybuf_*) to meet the gated branches on its own estimate. On
# the sixth tree's global route the clk_seq free registers then clocked at
# 707 ps at SS against 656 ps for the gated ones, behind 41 ps of trunk
# wire that the estimate did not see. Where the free registers' mean lies
# more than tolerance ps after the mean of all the clock's registers, the
# chain loses as many buffers as the excess calls for, one buffer counted
# at step ps, taken from the part of the path that every free register
# shares. Returns the number of buffers removed.
proc unpad_free_branch {clock tolerance step} {
  set block [ord::get_db_block]
  set mux_pattern [dict get {clk_host *u_host_mux* clk_seq *u_seq_mux*} $clock]
  set mux [get_full_name [get_cells -hierarchical -filter "ref_name =~ AO22*" $mux_pattern]]
  set all {}
  set free {}
  dict for {key pins} [clock_sink_branches] {
    if {[lindex $key 0] ne $clock} continue
    set own [own_registers $pins]
    lappend all {*}$own
    if {[lindex $key 1] eq $mux} {
      lappend free {*}$own
    }
  }
  if {![llength $free]} {
    error "clock: no free registers found behind $mux"
  }
  lassign [latency_spread $all] mean
  lassign [latency_spread $free] free_mean
  set count [expr {int(round(($free_mean - $mean - $tolerance / 2.0) / $step))}]
  if {$free_mean - $mean <= $tolerance || $count < 1} {
    puts [format "clock: %s free registers at %.1f ps against %.1f ps, left as they are" $clock $free_mean $mean]
    return 0
  }

  # Buffers that every free register's path shares, with one load each
  set paths [lmap pin $free {clock_buffers [sta::sta_to_db_pin $pin]}]
  set common [lindex $paths 0]
  foreach path [lrange $paths 1 end] {
    set length 0
    while {$length < [llength $common] && [lindex $common $length] eq [lindex $path $length]} {
      incr length
    }
    set common [lrange $common 0 [expr {$length - 1}]]
  }
  set chain {}
  foreach buffer $common {
    set loads 0
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 1 && [regexp {^delaybuf_|_balance} [$buffer getName]]} {
      lappend chain $buffer
    }
  }
  set removed 0
  foreach buffer [lrange $chain 0 [expr {$count - 1}]] {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    puts "clock: $clock free registers lose [$buffer getName]"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
  }
  route_clock_parasitics
  lassign [latency_spread $free] unpadded
  puts [format "clock: %s free registers from %.1f to %.1f ps against %.1f ps, %d of %d chain buffers removed" \
    $clock $free_mean $unpadded $mean $removed [llength $chain]]
  return $removed
}

# Bring every branch of a clock that lies early up to the mean of all its
# registers, read on the global route's wires, with buffers in front of
# each clock gate and of the free registers' branch, and return the
# buffers. As balance_clock_branches (flow/mte/back.tcl), which reads the
# placement estimate, and which hclk keeps: its tree spans a few um.
proc balance_routed_branches {clock} {
  set branches {}
  dict for {key pins} [clock_sink_branches] {
    set own [own_registers $pins]
    if {[lindex $key 0] eq $clock && [llength $own]} {
      dict set branches [lindex $key 1] $own
    }
  }
  set steps {ICG 20.0 BUF 15.0}
  set padding {}
  for {set pass 0} {$pass < 2} {incr pass} {
    set means {}
    dict for {branch sinks} $branches {
      lassign [latency_spread $sinks] mean
      dict set means $branch $mean
    }
    lassign [latency_spread [concat {*}[dict values $branches]]] target
    estimate_parasitics -placement
    set added {}
    dict for {branch sinks} $branches {
      set driver [[ord::get_db_block] findInst $branch]
      set kind [expr {$driver ne "NULL" && [regexp {^ICG} [[$driver getMaster] getName]] ? "ICG" : "BUF"}]
      set count [expr {int(round(($target - [dict get $means $branch]) / [dict get $steps $kind]))}]
      if {$count < 1} continue
      if {$kind eq "ICG"} {
        set buffers [chain_clock_pins [get_pins $branch/CLK] $count BUFx4_ASAP7_75t_L ${clock}_gate_balance]
      } else {
        set buffers [chain_clock_pins [branch_entry_pins $sinks] $count BUFx12f_ASAP7_75t_L ${clock}_balance]
      }
      lappend padding {*}$buffers
      dict set added $branch [list $kind [llength $buffers]]
    }
    if {![dict size $added]} {
      route_clock_parasitics
      break
    }
    detailed_placement -max_displacement {500 200}
    route_clock_parasitics

    # Measure what one buffer added, for the next pass
    set totals {ICG {0.0 0} BUF {0.0 0}}
    dict for {branch entry} $added {
      lassign $entry kind count
      lassign [latency_spread [dict get $branches $branch]] mean
      lassign [dict get $totals $kind] delay buffers
      dict set totals $kind [list [expr {$delay + $mean - [dict get $means $branch]}] [expr {$buffers + $count}]]
    }
    dict for {kind total} $totals {
      lassign $total delay buffers
      if {$buffers && $delay > 0} {
        dict set steps $kind [expr {$delay / $buffers}]
      }
    }
    puts [format "clock: %s pass %d padded %d branches to %.1f ps on the route, %.1f ps a gate buffer, %.1f ps a branch buffer" \
      $clock $pass [dict size $added] $target [dict get $steps ICG] [dict get $steps BUF]]
  }
  return $padding
}
