# Top back-end helpers

# Estimate clock wires with the RC that the routed trunks showed
# The trunk nets of the fourth tree routed on M4 to M7 at 27 ohm/um of wire
# and vias and 0.19 fF/um, and 1.15 times their estimated length, 31 ohm/um
# and 0.22 fF/um per estimated um. M5's own 19 ohm/um and 0.17 fF/um put
# the long trunks 50 to 80 ps early. Leaves route on M2 and M3 but add
# only 1 to 2 ps either way.
proc set_clock_wire_rc {} {
  set_wire_rc -clock -resistance 0.031 -capacitance 0.22
}

# Partition timing view of a corner
proc partition_view {corner} {
  return $::env(PARTITION_ABSTRACT)/mte_pc_[dict get {SS slow FF fast} $corner].lib
}

# Read the kit, the SRAM's typical view and the partition's view at one corner
proc read_top_corner {corner} {
  read_corner_libraries [list $corner]
  read_liberty -corner $corner $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
  read_liberty -corner $corner [partition_view $corner]
}

# Output net of the AO22 cell of a clock mux
proc clock_mux_net {pattern} {
  set mux [get_cells -hierarchical -filter "ref_name =~ AO22*" $pattern]
  if {[llength $mux] != 1} {
    error "clock: $pattern matches [llength $mux] muxes"
  }
  return [[[sta::sta_to_db_inst $mux] findITerm Y] getNet]
}

# Centre of an instance pin in um
proc pin_centre {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Register clock pins alone, without the macros' clock pins and the
# clk_seq divider, which clocks from the root as the source of clk_seq
proc own_registers {pins} {
  return [lmap pin $pins {
    if {[string match *seq_clock_q* [get_full_name $pin]] || [[[sta::sta_to_db_pin $pin] getInst] isBlock]} continue
    set pin
  }]
}

# Register clock pins of each group
proc top_clock_groups {} {
  set groups {}
  dict for {key pins} [clock_sink_groups] {
    dict set groups $key [own_registers $pins]
  }
  return $groups
}

# Register clock pins of one clock, gated and free
proc clock_sinks {clock} {
  set pins {}
  dict for {key group} [top_clock_groups] {
    if {[lindex $key 0] eq $clock} {
      lappend pins {*}$group
    }
  }
  return $pins
}

# Buffers from the root of a pin's clock branch down to the pin
proc clock_buffers {iterm} {
  set buffers {}
  set net [$iterm getNet]
  while {1} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      return $buffers
    }
    set buffers [linsert $buffers 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
}

# Input pins that delay a whole branch: the lowest buffer that all its
# registers share, or else each of its first buffers
proc branch_entry_pins {sinks} {
  set paths [lmap pin $sinks {clock_buffers [sta::sta_to_db_pin $pin]}]
  set common [lindex $paths 0]
  foreach path [lrange $paths 1 end] {
    set length 0
    while {$length < [llength $common] && [lindex $common $length] eq [lindex $path $length]} {
      incr length
    }
    set common [lrange $common 0 [expr {$length - 1}]]
  }
  if {[llength $common]} {
    return [get_pins [[lindex $common end] getName]/A]
  }
  set firsts {}
  foreach path $paths {
    dict set firsts [[lindex $path 0] getName] 1
  }
  return [get_pins [lmap name [dict keys $firsts] {string cat $name /A}]]
}

# Put a chain of buffers in front of clock pins, beside their first cell,
# and return the buffers
proc chain_clock_pins {pins count buffer_cell name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[sta::sta_to_db_inst [get_cells -of_objects [lindex $pins 0]]] getLocation] x y
  set buffers {}
  for {set index 0} {$index < $count} {incr index} {
    set buffer [insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name ${name}_net]
    lappend buffers [get_full_name $buffer]
    set pins [get_pins [get_full_name $buffer]/A]
  }
  return $buffers
}

# Bring every branch of a clock that lies early up to the mean of all its
# registers, with buffers in front of each clock gate and of the free
# registers' branch, and return the buffers. Padding to the latest branch
# instead would take clk_seq over its insertion limit. Each pass pads every
# branch at once and legalizes once, the second with the delay that a
# buffer was measured to add in the first.
proc balance_clock_branches {clock} {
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
    lassign [latency_spread [concat {*}[dict values $branches]]] latest
    set added {}
    dict for {branch sinks} $branches {
      set driver [[ord::get_db_block] findInst $branch]
      set kind [expr {$driver ne "NULL" && [regexp {^ICG} [[$driver getMaster] getName]] ? "ICG" : "BUF"}]
      set count [expr {int(round(($latest - [dict get $means $branch]) / [dict get $steps $kind]))}]
      if {$count < 1} continue
      if {$kind eq "ICG"} {
        set buffers [chain_clock_pins [get_pins $branch/CLK] $count BUFx4_ASAP7_75t_L ${clock}_gate_balance]
      } else {
        set buffers [chain_clock_pins [branch_entry_pins $sinks] $count BUFx12f_ASAP7_75t_L ${clock}_balance]
      }
      lappend padding {*}$buffers
      dict set added $branch [list $kind [llength $buffers]]
    }
    if {![dict size $added]} break
    detailed_placement -max_displacement {500 200}
    estimate_parasitics -placement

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
    puts [format "clock: %s pass %d padded %d branches to %.1f ps, %.1f ps a gate buffer, %.1f ps a branch buffer" \
      $clock $pass [dict size $added] $latest [dict get $steps ICG] [dict get $steps BUF]]
  }
  return $padding
}

# Hang each pin on the nearest leaf buffer of a clock's free registers
proc hang_on_leaves {iterms clock} {
  set leaves {}
  dict for {key pins} [clock_sink_branches] {
    lassign $key branch_clock branch
    set driver [[ord::get_db_block] findInst $branch]
    if {$branch_clock ne $clock || ($driver ne "NULL" && [regexp {^ICG} [[$driver getMaster] getName]])} continue
    foreach pin [own_registers $pins] {
      set net [[sta::sta_to_db_pin $pin] getNet]
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal] && [regexp {^BUF} [[[$candidate getInst] getMaster] getName]]} {
          dict set leaves [$net getName] [pin_centre $candidate]
        }
      }
    }
  }
  foreach iterm $iterms {
    lassign [pin_centre $iterm] x y
    set best ""
    set distance 1e9
    dict for {net location} $leaves {
      lassign $location leaf_x leaf_y
      set reach [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$reach < $distance} {
        set best $net
        set distance $reach
      }
    }
    $iterm connect [[ord::get_db_block] findNet $best]
    puts [format "clock: %s/%s on %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $best $distance]
  }
}

# Put a buffer beside a clock net's driver in front of the given loads, or
# of all of them, and return its output net
proc buffer_clock_root {net buffer_cell name {iterms {}}} {
  set all [expr {![llength $iterms]}]
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      set location [pin_centre $candidate]
    } elseif {$all} {
      lappend iterms $candidate
    }
  }
  set loads [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  set buffer [insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -load_pins $loads \
    -location $location -buffer_name $name -net_name ${name}_net]
  estimate_parasitics -placement
  return [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet]
}

# Drive a pin on a net through a chain of buffers from the net's driver,
# one every spacing um, and return the buffers
proc drive_clock_pin {net iterm buffer_cell spacing name} {
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      lassign [pin_centre $candidate] x0 y0
    }
  }
  lassign [pin_centre $iterm] x1 y1
  set count [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $spacing)))}]
  set loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set buffers {}
  for {set index $count} {$index >= 1} {incr index -1} {
    set fraction [expr {double($index) / $count}]
    set buffer [insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -load_pins $loads \
      -location [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]] \
      -buffer_name $name -net_name ${name}_net]
    lappend buffers [get_full_name $buffer]
    set loads [get_pins [get_full_name $buffer]/A]
    estimate_parasitics -placement
  }
  return $buffers
}

# Print the latency of each group of clock sinks, the SRAMs' clock pins,
# and the partitions' clk_host pins against the clk_host registers, each
# partition counted with its own insertion at this corner
proc report_top_clocks {stage corner} {
  set groups [top_clock_groups]
  foreach key [lsort [dict keys $groups]] {
    lassign [latency_spread [dict get $groups $key]] mean earliest latest
    puts [format "clock %s: %-14s %5d sinks, latency mean %.1f ps, from %.1f to %.1f ps, skew %.1f ps" \
      $stage $key [llength [dict get $groups $key]] $mean $earliest $latest [expr {$latest - $earliest}]]
  }
  set srams [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x64" *] -filter "name == clk"]
  lassign [latency_spread $srams] mean earliest latest
  puts [format "clock %s: SRAMs          %5d pins,  latency mean %.1f ps, from %.1f to %.1f ps" \
    $stage [llength $srams] $mean $earliest $latest]
  lassign [latency_spread [clock_sinks clk_host]] host_mean
  set insertion [partition_insertion [partition_view $corner]]
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == mte_pc" *] -filter "name == clk_host"] {
    set arrival [clock_latency $pin]
    puts [format "clock %s: %-14s pin %.1f ps, with %.1f ps inside %.1f ps, %+.1f ps from the clk_host registers" \
      $stage [get_full_name [get_cells -of_objects $pin]] $arrival $insertion [expr {$arrival + $insertion}] \
      [expr {$arrival + $insertion - $host_mean}]]
  }
}

# Print the figures of one stage for the run table
proc report_top_stage {stage corners} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  puts [format "stage %s: %d cells, %.1f%% SLVT, cell area %.1f um2" $stage $cells [expr {100.0 * $slvt / $cells}] $cell_area]
  foreach corner $corners {
    puts [format "stage %s corner %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min]]
  }
}

# Leaf buffers of a clock net's free registers that stand above a height in um
# A leaf drives registers and no clock gate; the gated branches keep the
# builder's balance. The walk follows buffers alone, so it stops at clock
# gates and registers.
proc north_clock_leaves {net y_min} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach n $nets {
      foreach iterm [$n getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
        if {[string match *_clock_trunk* [$inst getName]]} continue
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL"} continue
        set leaf 0
        set gates 0
        foreach load [$out getITerms] {
          if {![$load isInputSignal]} continue
          set load_master [[$load getInst] getMaster]
          if {[regexp {^ICG} [$load_master getName]]} {
            incr gates
          } elseif {![regexp {^BUF} [$load_master getName]]} {
            set leaf 1
          }
        }
        set leaf [expr {$leaf && !$gates}]
        lassign [$inst getLocation] x y
        if {$leaf && $y >= $y_min * $dbu} {
          lappend leaves $inst
        }
        lappend next $out
      }
    }
    set nets $next
  }
  return $leaves
}

# Instances in clusters along x, each at most a span in um wide
proc cluster_by_x {insts span} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sorted [lsort -integer -index 1 [lmap inst $insts {list $inst [lindex [$inst getLocation] 0]}]]
  set clusters {}
  set cluster {}
  set start ""
  foreach entry $sorted {
    lassign $entry inst x
    if {$start ne "" && $x - $start > $span * $dbu} {
      lappend clusters $cluster
      set cluster {}
      set start ""
    }
    if {$start eq ""} {
      set start $x
    }
    lappend cluster $inst
  }
  if {[llength $cluster]} {
    lappend clusters $cluster
  }
  return $clusters
}

# Remove the buffers whose output drives nothing, walking up from the named
# nets that lost loads, and return how many went
proc remove_unloaded_buffers {names} {
  set block [ord::get_db_block]
  set removed 0
  while {[llength $names]} {
    set next {}
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} continue
      set loads 0
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        } elseif {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$loads || [llength [$net getBTerms]] || $driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      if {$input ne "NULL"} {
        lappend next [$input getName]
      }
    }
    set names [lsort -unique $next]
  }
  return $removed
}

# Read the shift mode's constraints for the flow's own timing
# OpenSTA passes no rising edge through a clock gate whose test enable is
# held at 1, and would leave the registers behind the gates untimed. The
# scan flops' enables are held at 1 instead of the port, so that the gates
# pass scan_clk as they do in silicon.
proc read_shift_constraints {} {
  read_constraints constraints/mte_shift.sdc
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "name == SE"]
}

# Cells of the fan-in cone of an instance pin, back to the registers that
# launch into it, registers included
# The walk passes combinational cells and stops at a register, a latch, a
# clock gate, a macro or a port. It refuses a cone of more than `limit`
# cells, which would mean that it has left the small logic it is meant for.
proc fanin_cone {iterm {limit 24}} {
  set cone {}
  set seen {}
  set front [list $iterm]
  while {[llength $front]} {
    set next {}
    foreach pin $front {
      set net [$pin getNet]
      if {$net eq "NULL"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        set name [$inst getName]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        lappend cone $inst
        if {[regexp {^(DFF|SDF|DHL|DLL|ICG|TIE)} [$master getName]]} continue
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend next $input
          }
        }
      }
    }
    set front $next
    if {[llength $cone] > $limit} {
      error "clock: the fan-in cone of [[$iterm getInst] getName] has more than $limit cells"
    }
  }
  return $cone
}
